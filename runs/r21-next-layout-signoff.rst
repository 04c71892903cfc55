=========================================
R21: the next layout, built and judged
=========================================

R21 builds the tile and the top of the next layout (the RTL after release
1.1: ``BLOCKS`` in ``rtl/``, the feeder's and the register port's mends,
the tile's views without an output load) from a clean checkout of commit
b758024 with an empty ``build/``, and judges both with ``make signoff``:
``signoff run --record`` at each level and the own checks beside it.

How the run went
================

The checkout was cloned into a folder of its own, with ``build/`` a link
to an empty folder, and ``make signoff`` started at 17:48 on this
machine's 15 cores. The top's stages ran on CPUs 0 to 7, the sign-off and
own checks on CPUs 8 to 14. Nothing else ran beside it except an 18-minute
CI trial of commit df841a2 during the top's build (18 passed, 0 failed).

``build/signoff/steps.txt`` and the run's output:

=========  ================================================  ==========================================
Time       Step                                              Outcome
=========  ================================================  ==========================================
17:48      the tile to its views                             done at 18:49 (3,687 s)
18:49      ``signoff run --record`` at ``dre_tile`` and      SIGNOFF PASS (907 s); scan passed (55 s)
           the tile's scan shift, beside the top's build
18:49      the top to its final database                     done at 21:02 (7,952 s), with the ECO
                                                             stage's second routing session after
                                                             DRT-1231
21:02      ``signoff run --record`` at ``dre``               SIGNOFF FAIL at 21:45 (2,569 s):
                                                             ``clocks``, one clock pin over the slew
                                                             limit at TT; 28 checks passed
21:02      the top's own checks, beside its sign-off         scan (1,067 s), four-state reset (79 s),
                                                             layout reports (93 s), timing reports
                                                             (199 s), flat timing (686 s) and views
                                                             (183 s) passed; the views check failed
                                                             (4 s, see below)
=========  ================================================  ==========================================

The tile
========

The tile's netlist, DEF, SPEF and GDS are byte-identical to release 1.1's
(R19) at every stage that R19 recorded (``python3 flow/stage_checksums.py
build``: ``final.gds`` 338e73593d195d6e, ``final.spef``
90a7b041dc2324e5). Only its views differ, written without the output
load. ``signoff run --record`` at ``dre_tile`` passed 27 checks: setup
+17.7 ps at SS, hold +8.4 ps at FF, as in R19. The power on the bench's
workload is 9.17 mW at TT (R19: 9.18 mW), since the bench's stall run now
sends its blocks with a gap before each last beat.

The top's stages
================

From the flow's own reports, at SS with 5% OCV unless stated. Every stage
up to the ECO stage's extracted figures repeats R20's trial, which ran the
same flow at idle priority:

================================  ============================================
Stage, figure                     R21
================================  ============================================
Clock tree, setup                 -25.1 ps (TNS -89.4), hold at FF +3.9 ps
Global route, repaired            setup +0.5 ps, hold at FF +8.3 ps, overflow 0
Detailed routing                  0 violations, 2,836 s (R20: 4,054 s at idle
                                  priority)
Extracted, before the ECO stage   setup +8.7 ps, hold at FF -4.4 ps (TNS -18.9)
ECO stage                         99 cells behind ``out_ready`` swapped to
                                  SLVT, 361 nets routed again; DRT-1231 on
                                  the scan enable pin of
                                  ``u_collector.g_lane[6].g_entry[5].data[30]``
                                  (as in R20), whose net the second session
                                  routed again: 609 violations after its
                                  first pass, 0 after the seventh, 2,190 s
Final stage                       3 hold swaps; setup +14.3 ps at SS, hold
                                  +4.5 ps at FF
Cells                             22,029 own cells (release 1.1's top:
                                  21,347), 2,748 hold buffers (2,133)
================================  ============================================

The hold buffers grew by 615 (``runs/reports/r21/dre/hold_buffers.txt``
against release 1.1's): 423 more serve register data pins (700 against
277), 136 more SRAM inputs (746 against 610), 59 more scan inputs (1,112
against 1,053) and 3 fewer ports (190 against 193). The report classes a
buffer by the pin it serves, not by where its path starts. The likely
cause, not measured here, is the tile's new views, which give its outputs
6.5 to 15.6 ps earlier at FF than release 1.1's (R19), so that the flow
now repairs hold on paths from tile outputs that the old views timed late.

.. image:: pictures/r21-top-route.png

The top after detailed routing (R21's route stage).

The top's sign-off
==================

``signoff run --record`` at ``dre`` passed every check but one:

::

   FAIL  clocks       14 of 16 items passed, 486 s
         fail slew/func/TT: 68.397 ps (at most 60), u_bank_15.sram_addr[7]$_DFF_P_/CLK; 1 of 6585 pins over
         fail slew/shift/TT: 68.397 ps (at most 60), u_bank_15.sram_addr[7]$_DFF_P_/CLK; 1 of 6585 pins over

The tree builder left this one register on a branch net of the clock
region s3 (``clknet_1_1__leaf_clk_region_s3``), whose driver at (384.9,
66.7) um feeds 15 leaf buffers near it, while the register stands at
(407.8, 115.0) um, 50 um further on. The flow's ``centre_leaves`` moves
only leaf buffers, so it did not see it. A probe over every clock net of
``cts.odb`` and ``final.odb`` found no other register on a net that also
drives clock buffers.

Passed: lock, size, design, structure, equiv, rtl, bench (16 items),
crossings, placement, coverage, grid, parasitics, electrical, slack (36
items), corners, power, constrained, exceptions, sdc, gatesim, macros,
lvs, ir, routing, mutants and drc. Figures from its report:
setup +14.3 ps at SS and hold +3.7 ps at FF (release
1.1's top: +5.4 and +4.1 ps), 194.70 mW on the bench's workload (194.95),
491,510 um of wire (494,844), static drop 1.67% on VDD and 1.54% on VSS
(1.62% and 1.44%), and the DRC deck on 221 of the die's 1,104 windows
with no marker in a judged rule. The run took 2,569 s and wrote its 15
figures to ``runs/signoff.csv``.

The own checks
==============

The flat timing (``runs/reports/r21/flat_timing.txt``) reads the
tiles' netlists and parasitics in place of their views:

==============================  ==========  ==========================
Figure                          R21         release 1.1 (R16, R19)
==============================  ==========  ==========================
Setup at SS                     +14.3 ps    +5.4 ps
Hold at FF, top                 +4.5 ps     +4.1 ps
Hold at FF, inside the tiles    +12.1 ps    +12.1 ps
Hold at FF, tile to top         +21.9 ps    +12.4 ps
Setup at SS, tile to top        +399.8 ps   +452.3 ps
==============================  ==========  ==========================

The clock report (``runs/reports/r21/dre/clock.txt``) at SS:
registers 409.2 to 463.7 ps, mean 441.0 ps, spread 54.5 ps (aim 60, met;
release 1.1: 63.3 ps); tile registers 4.9 ps after the top registers'
mean; SRAMs 50.4 ps early on the registers in front of them on average,
from 36.3 ps (``u_sram_15``) to 62.2 ps (``u_sram_4``), three of 16
outside 60 +/- 15 ps (``u_sram_12`` and ``u_sram_13`` at 43.7 ps,
``u_sram_15`` at 36.3 ps; release 1.1: two); the 161 port registers
within 23.2 ps of the mean (plan 30). SLVT is 0.5% of the top's cells
and 1.2% of the whole design. The scan shift passed on all 17 chains.

The own reports of this run are in ``runs/reports/r21/``, copied from the
checkout's ``runs/reports/`` after the run; ``runs/reports/dre/`` still
holds release 1.1's. The views check failed on the top's timing views:

::

   check_views: views ...
       runs/reports/dre/views.txt: view 11.0 ps off the full design without OCV at SS
   check_views: views FAILED (expected pass, got fail)

Its other seven cases, each on a damaged view, failed as they must. The
11.0 ps is in the clock row of the report at SS, where the view's latest
clock tree path reads 279.0 ps and the full design without OCV 268.0 ps,
both below the earliest (357.5 ps). A probe with the same session set-up
showed that ``report_clock_latency`` without OCV at SS names
``u_tile_7/clk`` as the latest sink of ``clk`` at 268.0 ps, the tile's
clock pin without the tile's own insertion, and gives a skew of -89.5 ps;
with OCV it names a collector register at 486.2 ps. In release 1.1's
layout it named a register at both. The report therefore compares a
latency that is not the latest arrival in this layout, and the check's
verdict on the clock row is not a measure of the view. At TT and FF the
views are within 1.0 and 0.8 ps. This stays a failed own check until the
report measures the latest arrival over the registers, the tiles'
included, and its failing cases are run again.

R22: the branch register moved by the ECO stage
================================================

Commit ddc653e adds one step to the top's ECO stage
(``flow/top/eco.tcl``): each register whose clock pin hangs on a clock net
that also drives clock buffers moves to the nearest leaf buffer on that
net, whose output drives registers only, and both nets are routed again
with the ECO's other nets. On R21's route database it moves
``u_bank_15.sram_addr[7]`` to ``clknet_leaf_7_clk_region_s3``, whose
buffer stands 8.2 um from it; run a second time on the result it moves
nothing.

R22 ran ``make top-final`` at ddc653e in a clean checkout whose
``build/`` is a copy of R21's, so only the ECO and final stages ran again.
It ran from 21:39 to 22:50 on CPUs 0 to 7. The ECO stage's first
session stopped with DRT-1231 on the same scan enable pin as in R21, and
the second routed the design to 0 violations in 2,025 s (363 nets routed
again: R21's 361 and the two clock nets). Every stage output up to
``route.spef`` is R21's byte for byte (``flow/stage_checksums.py``); from
``eco_placed.odb`` on they differ (``final.gds`` 6809fa966e2b7858).

===============================  ==========  ==========
Final stage, flow's figure       R21         R22
===============================  ==========  ==========
Setup at SS                      +14.3 ps    +14.6 ps
Hold at FF                       +4.5 ps     +4.0 ps
Hold swaps                       3           2
Top registers at SS, min         409.2 ps    417.3 ps
Top registers at SS, spread      54.5 ps     46.4 ps
Hold buffers                     2,748       2,748
===============================  ==========  ==========

The earliest top register clock arrival at SS rose from 409.2 to 417.3
ps; the moved register is the only register whose clock net changed.

``signoff run --record`` at ``dre`` on R22's final database, started at
22:51 with 14 jobs while nothing else but the views ran:

::

   PASS  clocks       16 of 16 items passed, 342 s
   PASS  drc          3 of 3 items passed, 954 s
   SIGNOFF PASS dre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +14.6 ps at SS, hold +3.9 ps at FF, 194.70 mW, 491,512 um of wire,
static drop 1.67% on VDD and 1.54% on VSS; the DRC deck ran on 221 of
1,104 windows. It wrote its 15 figures to ``runs/signoff.csv``, and
``signoff/pending`` is empty again. It read the tile's report of R21,
whose tile the flow at ddc653e builds unchanged.

The views were written again and checked (``make views``,
``tests/check_views.sh``): the same failure as R21's, 11.0 ps in the clock
row at SS, with the same figures (279.0 and 268.0 ps); the damaged cases
failed as they must. The other own checks (scan shift, four-state reset,
layout, timing and flat reports) were not run on R22's layout.

Still open
==========

- R22's top passed ``signoff run`` on a build that reused R21's stages up
  to routing, not in one ``make signoff`` from a clean checkout, and the
  scan shift, four-state reset, layout, timing and flat timing reports
  were not run on its layout. No release has been made of it.
- The views check failed on the clock row at SS (above).
- Three SRAMs' lead on their registers lies outside 60 +/- 15 ps.
