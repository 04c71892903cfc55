=================
R23: release 1.2
=================

R23 builds the tile and the top from a clean checkout of commit 1aed4f3
with an empty ``build/``, and judges each level with ``signoff run
--release`` and the own checks, in one ``make release``. Release 1.2 is the
commit that it built (tag ``release-1.2``): the layout of R21 and R22 (the
RTL after release 1.1, the tile's views without an output load, the ECO
stage's move of a register off a clock branch), with the top's views
writing their clock tree paths from the sinks' arrivals.

How the run went
================

The checkout was cloned into a folder of its own beside the work, with
``build/`` a link to an empty folder, and ``make release`` started at
00:38 on this machine's 15 cores. The top's stages ran on CPUs 0 to 7,
the sign-off and own checks beside them on CPUs 8 to 14. A CI trial of
the same commit ran during the tile's build, on CPUs 8 to 14 (18 passed,
0 failed); nothing else ran beside it.

``build/signoff/steps.txt`` and the run's output, with the clock times
that its start gives:

=========  ================================================  ==========================================
Time       Step                                              Outcome
=========  ================================================  ==========================================
00:38      the tile to its views                             done at 01:28 (3,015 s)
01:28      ``signoff run --release`` at ``dre_tile`` and     SIGNOFF PASS (766 s); scan passed (44 s)
           the tile's scan shift, beside the top's build
01:28      the top to its final database                     done at 03:42 (8,032 s), with the ECO
                                                             stage's second routing session after
                                                             DRT-1231, as in R21 and R22
03:42      ``signoff run --release`` at ``dre``              SIGNOFF PASS at 04:21 (2,367 s)
03:42      the top's own checks, beside its sign-off         scan (1,135 s), four-state reset (70 s),
                                                             layout reports (95 s), timing reports
                                                             (177 s), flat timing (577 s), views
                                                             (178 s) and the views check (5 s)
                                                             passed
04:21      ``make integration-doc``                          tables written (0 s); every one of 13
                                                             steps passed, 13,414 s (3 h 44 min)
                                                             in all
=========  ================================================  ==========================================

Verdicts
========

``signoff run --release`` judges each level against the figures that
``runs/signoff.csv`` holds from R21 (tile) and R22 (top):

=====================  ===================  ===================
Item                   ``dre_tile``         ``dre``
=====================  ===================  ===================
Verdict                SIGNOFF PASS, 28     SIGNOFF PASS, 30
                       passed (766 s)       passed (2,367 s)
Record                 16 of 16 within 2%   17 of 17 within 2%
Setup at SS            +17.7 ps             +14.6 ps
Hold at FF             +8.4 ps              +3.9 ps
Clock slew at TT       23.0 ps              29.6 ps (limit 60)
Static drop            0.35%                1.67% VDD, 1.54% VSS
Power, workload        9.17 mW at TT        194.70 mW
Wire                   151,707 um           491,512 um
Coverage, lines and    99.5%, 98.8%         99.7%, 99.3%
branches
Mutants, all and       96.7%, 90.0%         100%, 100%
control
=====================  ===================  ===================

The top's DRC deck ran on 221 of the die's 1,104 windows, with no marker
in a judged rule. ``signoff/pending`` is empty.

Repeatability
=============

``python3 flow/stage_checksums.py build OTHER`` in R23's checkout:

- The tile equals R21's build at every stage, from ``1_synth.v``
  (d47378ebf66d3c6a) to ``final.gds`` (338e73593d195d6e) and its three
  Liberty views, and so release 1.1's layout.
- The top equals R22's build at every stage, from ``1_synth.v``
  (e3e9ba39d32f610a) through ``route.spef`` (87cf6dadcc6d90a5),
  ``eco.odb`` (7efa6770370a045e) and ``final.odb`` (f25f5224656e9b7d) to
  ``final.gds`` (6809fa966e2b7858). R22 ran the ECO and final stages on a
  copy of R21's build; R23 built every stage from nothing and came to the
  same bytes.

The flow's own figures are therefore R22's: setup +14.6 ps at SS and hold
+4.0 ps at FF after 2 hold swaps, 22,029 own cells, 2,748 hold buffers,
and the ECO stage's second session routed 363 nets to 0 violations
(2,369 s). The picture of the routed top is R21's
(``runs/pictures/r21-top-route.png``), since R23's ``route.png`` is the
same file.

The own checks
==============

The own reports under ``runs/reports/`` are R23's, copied from the
checkout after the run (the tile's are unchanged).

Flat timing (``runs/reports/flat_timing.txt``), with the tiles' netlists
and parasitics in place of their views:

==============================  ==========  ==========================
Figure                          R23         release 1.1 (R16, R19)
==============================  ==========  ==========================
Setup at SS                     +14.6 ps    +5.4 ps
Hold at FF, top                 +4.0 ps     +4.1 ps
Hold at FF, inside the tiles    +12.1 ps    +12.1 ps
Hold at FF, tile to top         +21.9 ps    +12.4 ps
Setup at SS, tile to top        +399.8 ps   +452.3 ps
==============================  ==========  ==========================

Clock report (``runs/reports/dre/clock.txt``) at SS: top registers 417.3
to 463.7 ps, mean 441.0 ps, spread 46.4 ps (aim 60, met; release 1.1:
63.3 ps); tile registers 4.9 ps after the top registers' mean (3.0 ps at
FF); the 161 port registers within 23.3 ps of the mean (plan 30). The
SRAMs lead the registers in front of them by 50.5 ps on average, from
38.7 ps (``u_sram_15``) to 62.2 ps (``u_sram_4``); three of 16 lie outside
60 +/- 15 ps (``u_sram_12`` at 43.6 ps, ``u_sram_13`` at 43.5 ps,
``u_sram_15`` at 38.7 ps; release 1.1: two).

SLVT is 0.4% of the top's cells, 1.3% of the tile's and 1.2% of the whole
design (``runs/reports/dre/vt_mix.txt``). The scan shift passed on all 17
chains of the top (chains 0 to 15 of 2,603 to 2,605 flops, chain 16 of
41) and the tile's four; the four-state reset simulation passed on the
final netlists.

The views (``runs/reports/dre/views.txt``) match the full design without
OCV within 1.3 ps at SS, 1.0 ps at TT and 0.8 ps at FF, clock rows
included: the clock tree paths of ``clk`` at SS read 357.5 ps (an SRAM)
and 466.7 ps (``u_tile_2``'s registers), as does ``report_clock_latency
-include_internal_latency``. ``tests/check_views.sh`` passed the views and
failed each of its eight damaged cases as it must.

Still open
==========

- Three SRAMs' lead on their registers lies outside 60 +/- 15 ps (above);
  it is an aim of the plan, not a limit of the sign-off.
- The weaknesses listed in the README's Sign-off status stand.
