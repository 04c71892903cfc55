=======================
R14: release 1.0
=======================

R14 builds both levels from a clean checkout with an empty ``build/`` and
judges them with one command, ``make release``: the flow of both levels,
``signoff run --record`` at each level with the own checks beside it, and
then ``signoff run --release`` at each level. Release 1.0 is commit
6d0b206, the commit that R14 built.

How the run went
================

The checkout was cloned at commit 6d0b206 into a folder of its own, with
``build/`` a link to an empty folder, and ``make release`` was started at
21:22 with the committed settings (the tile on six threads, the top on
eight pinned to CPUs 0 to 7, the sign-off on six). Nothing was run by hand
in the checkout, and the checkout did not change while it ran.

A first start at commit b099d45, at 21:12, was stopped by hand at 21:20
during the tile's routing, before any result was read: its
``flow/signoff.sh`` wrote the integration notes beside the sign-off runs,
whose reports the notes read. 6d0b206 writes them after the runs.

=========  ===============================================  ===========================================
Time       Step                                             Outcome
=========  ===============================================  ===========================================
21:22      tile, synthesis to clock tree                    done at 21:26
21:26      tile, routing                                    done at 22:22 (56 min), 0 router markers
22:22      tile, final stage and views at SS, TT, FF        done at 22:25
22:25      top, synthesis to clock tree                     done at 22:33
22:33      top, routing                                     done at 23:30 (57 min), 0 router markers
23:30      top ECO: SLVT swap behind ``out_ready``, hold    done at 00:14; 77 nets routed again in
           repair, detailed routing                         2,610 s to 0 markers, no DRT-1231, so
                                                            ``eco_retry.tcl`` was not needed
00:14      top final stage and its hold swap                done at 00:17; the swap found 0 cells
                                                            (clock slew at most 41.4 ps at SS, hold
                                                            +2.3 ps at FF)
00:17      ``signoff run --record`` at the tile, then at    tile SIGNOFF PASS at 00:28 (684 s), top
           the top; own checks beside them                  SIGNOFF PASS at 01:05 (2,206 s); every
                                                            own check passed by 00:50
01:05      ``signoff run --release`` at the tile, then at   tile SIGNOFF PASS at 01:18 (799 s), top
           the top                                          SIGNOFF PASS at 01:56 (2,272 s)
=========  ===============================================  ===========================================

The tile's clock tree stage mirrored 8,586 cells, as R11's did and
R13's did not (8,585). The tile's sign-off figures equal R11's (setup
+22.4 ps, hold +8.7 ps, 20,817 cells), so R13's tile was the odd one.
Since the top was built against this tile, its layout differs from R13's
from the clock tree on.

Verdicts
========

=================================  ====================  ====================
Item                               ``dre_tile``          ``dre``
=================================  ====================  ====================
``signoff run --record``           SIGNOFF PASS, 27      SIGNOFF PASS, 29
                                   passed (684 s)        passed (2,206 s)
``signoff run --release``          SIGNOFF PASS, 28      SIGNOFF PASS, 30
                                   passed (799 s)        passed (2,272 s)
Setup at SS                        +22.4 ps              +13.9 ps
Hold at FF, func / shift           +11.5 / +8.7 ps       +2.3 / +2.3 ps
Clock slew at TT                   22.1 ps               37.0 ps
Static drop VDD / VSS              0.34% / 0.35%         1.61% / 1.45%
Power at TT on the workload        9.19 mW               194.4 mW (178.1 mW
                                                         in tiles and SRAMs)
Coverage, lines / branches         99.5% / 98.8%         99.7% / 99.3%
Mutants, all / control             96.7% / 90.0%         100% / 100%
DRC windows drawn                  36 of 70              221 of 1,104
Cells                              20,817                20,968 of its own
=================================  ====================  ====================

The top's worst setup path in sign-off ends at the collector's skid
register behind ``out_ready`` (flat timing: +11.9 ps from ``out_ready`` to
``u_collector.skid_valid``); its worst hold path runs from a feeder spine
register into a collector scan input (+2.3 ps at FF), thinner than R13's
+3.1 ps. The final stage's hold swap acts on paths under 3 ps of hold at
FF but found no LVT logic cell on this one to swap. The sign-off ran
on six threads (``THREADS``) beside the own checks, so its top run took
37 minutes, against R13's 22 minutes alone.

The wall time from the start of ``make release`` to the last verdict was
4 h 34 min (21:22 to 01:56), and ``make release`` exited with 0 after
``signoff: every step passed``: the tile to its views 63 min, the top to
its final database 1 h 52 min, the recorded sign-off runs with the own
checks beside them 48 min, and the release runs 51 min (the top's beside
a CI run on eight threads).

.. image:: pictures/r14-drop-vdd.png
   :width: 450

.. image:: pictures/r14-drop-vss.png
   :width: 450

The drop maps are drawn by ``flow/reports/ir_map.py`` from the sign-off's
voltage files at a full scale of 2.5%, the top's limit, VDD above VSS.

Own checks
==========

All own checks ran in ``make release`` on the final databases of R14, beside
the sign-off runs, and pass:

======================================  ========  ====================================================
Check                                   Time (s)  Result
======================================  ========  ====================================================
``tests/scan_shift.sh`` tile            44        4 chains shift
``tests/scan_shift.sh`` top             864       17 chains shift
``tests/reset_x.sh`` on both netlists   56        no control output unknown after reset
``make reports-layout``                 75        floorplan 33 of 33 rules at the top, 3 of 3 in the
                                                  tile, SLVT 1.2% of 187,504 cells
``make reports-timing``                 164       register-file read +337.4 / +503.8 / +602.4 ps at
                                                  SS / TT / FF, hold +33.5 ps
``make reports-flat``                   597       passes, setup +11.9 ps at SS, hold +2.3 ps at FF
``make views``                          146       views written at each corner, one per session
``tests/check_views.sh``                2         views checked
``make integration-doc``                0         ``doc/integration.rst`` tables from R14
======================================  ========  ====================================================

Hold buffers at the top number 1,862 (SRAM inputs 131, scan 1,002, ports
194, registers 535). The own clock report at SS: the top registers spread
over 59.2 ps (aim 60, met this time; R13 67.2 ps), the tiles' registers
lie 2.4 ps before the top registers' mean, and the tile clock pins lie
within 9.5 ps. The SRAMs lead the registers in front of them by 71.6 ps on
average, from 53.9 ps to 123.4 ps (``u_sram_13``), against the plan's
60 +/- 15 ps: 13 of 16 lie inside, and ``u_sram_3`` (92.4 ps),
``u_sram_4`` (76.9 ps) and ``u_sram_13`` (123.4 ps) lie outside, so the aim
is not met. R13 had ``u_sram_13`` clocked 8.4 ps after its registers; here
it is early.

.. image:: pictures/r14-top-route.png
   :width: 700

.. image:: pictures/r14-tile-final.png
   :width: 450
