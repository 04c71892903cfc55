==================================
R13: release 1.0, first candidate
==================================

R13 builds both levels from a clean checkout with an empty ``build/`` and
judges them with ``signoff run --release``. Release 1.0 was first declared
at its commit 20e95f5; R14 built it again with one uninterrupted ``make
release``, and R14's record supersedes this one.

How the run went
================

The checkout was cloned at commit 2570db8 into a folder of its own, with
``build/`` a link to an empty folder, and ``make signoff TOP_CPUS=8-14``
was started at 14:10 (the tile on six threads, the top on eight, as
committed). The run stopped three times in the top's last two stages, and
each cause was fixed in the flow and the checkout moved forward to the fix
before that stage ran again. No stage before the top's ECO was built
twice: the commits after 2570db8 change only ``flow/top/eco.tcl``,
``eco_retry.tcl``, ``hold_swap.tcl``, ``finish.tcl``, ``flow/top.mk``,
``signoff/pending`` and the records, and every earlier stage's content
stamp stayed the same. The tile's stages ran once, at 2570db8.

=========  =============================================  ===========================================
Time       Step                                           Outcome
=========  =============================================  ===========================================
14:10      tile, synthesis to views                       done at 14:53 (43 min)
14:53      top, synthesis to detailed routing             done at 15:40 (47 min), no overflow,
                                                          0 router markers
15:40      top ECO, with a setup margin (d63251b)         stopped with DRT-1231, a pin without an
                                                          access point on an untouched net
16:07      top ECO, SLVT swap behind ``out_ready`` and    277 markers left after 64 iterations;
           routing again in the same session (e7d817c)    the tile's sign-off passed meanwhile
17:16      top ECO with a second routing session          DRT-1231 again in the first session, then
           (33820cb)                                      0 markers in the second (32 min)
17:58      top final stage                                hold -1.9 ps at FF into ``u_sram_13``
18:13      top final stage with the hold swap (67f1062)   27 cells to RVT, hold +3.1 ps, setup
                                                          +18.7 ps in the flow
18:19      ``signoff run --record`` at both levels,       tile SIGNOFF PASS, then PASS with
           then ``--release``                             ``--release``; top SIGNOFF FAIL on the
                                                          clock slew at TT (60.8 ps on 3 pins)
18:58      top final stage with the SLVT swap of the      see below
           widest gated leaf's buffer (fcd26cd), then
           ``signoff run --record`` and ``--release``
=========  =============================================  ===========================================

The ECO and final stages were run by ``make build/dre/final.odb`` in the
same checkout, and the sign-off and own checks by hand, with the commands
of ``flow/signoff.sh`` but side by side on separate cores. So ``make
signoff`` did not run end to end once, as a release asks. Its tile
sign-off did, at e7d817c (SIGNOFF PASS, 573 s). ``signoff run`` refuses
``--release`` together with ``--record``, so each level had a recorded
run first and a release run after it. The top's first recorded run
started while the tile's recorded run was still writing its report, so
its ``levels`` check found no tile run and its power left the tiles out
(121.0 mW). The recorded run after the slew fix started once the tile's
had ended, and its figures replace the earlier rows in
``runs/signoff.csv``.

The clean tile is not byte-identical to R11. Its clock tree stage's
mirroring step flipped 8,585 cells against R11's 8,586, and the layouts
differ from there on. Its figures below are R13's own.

Verdicts
========

=================================  ====================  ====================
Item                               ``dre_tile``          ``dre``
=================================  ====================  ====================
``signoff run --record``           SIGNOFF PASS, 27      SIGNOFF PASS, 29
                                   passed (15 min)       passed (22 min)
``signoff run --release``          SIGNOFF PASS, 28      SIGNOFF PASS, 30
                                   passed
Setup at SS                        +17.7 ps              +18.7 ps
Hold at FF, func / shift           +11.2 / +8.4 ps       +3.1 / +3.1 ps
Clock slew at TT                   23.0 ps               59.8 ps
Static drop VDD / VSS              0.34% / 0.35%         1.64% / 1.41%
Power at TT on the workload        9.18 mW               194.5 mW
Coverage, lines / branches         99.5% / 98.8%         99.7% / 99.3%
Mutants, all / control             96.7% / 90.0%         100% / 100%
DRC windows drawn                  36 of 70              221 of 1,104
Cells                              20,821                20,994 of its own
=================================  ====================  ====================

The top's worst setup path runs from the collector's round-robin grant into
its merge register, and its worst hold path is a collector flop into its
neighbour's scan input. The clock slew passes by 0.24 ps, on the gated leaf
whose buffer the final stage swapped to SLVT (61.9 ps at SS in the flow,
60.8 ps at TT before the swap). The wall time from the clone to the last
verdict was 5 h 35 min, of which the tile took 43 min, the top to routing
47 min, the three ECO attempts and final stages about 3 h, and the sign-off
runs the rest.

.. image:: pictures/r13-drop-vdd.png
   :width: 450

.. image:: pictures/r13-drop-vss.png
   :width: 450


Own checks
==========

All own checks ran on the final databases of R13 and pass:

======================================  ========  ====================================================
Check                                   Time (s)  Result
======================================  ========  ====================================================
``tests/scan_shift.sh`` tile            59        4 chains shift
``tests/scan_shift.sh`` top             1,415     17 chains shift
``tests/reset_x.sh`` on both netlists   95        no control output unknown after reset
``make reports-layout``                 124       floorplan 33 of 33 rules at the top, 3 of 3 in the
                                                  tile, SLVT 1.2% of 187,562 cells
``make reports-timing``                 192       register-file read +342.0 / +508.5 / +605.6 ps at
                                                  SS / TT / FF, hold +33.9 ps
``make reports-flat``                   836       passes, setup +17.7 ps at SS, hold +3.1 ps at FF
``make views``, ``tests/check_views.sh``  233     views written and checked
======================================  ========  ====================================================

Hold buffers at the top number 1,896 (SRAM inputs 261, scan 1,066, ports
193, registers 376). The own clock report gives the SRAMs a lead of 40.9 ps
on average over the registers in front of them, from 8.4 ps late
(``u_sram_13``) to 91.2 ps early, which misses the plan's 60 +/- 15 ps.
The top registers spread over 67.2 ps at SS, over the aim of 60 ps.

.. image:: pictures/r13-top-route.png
   :width: 700

.. image:: pictures/r13-tile-final.png
   :width: 450
