=====================================
R16: release 1.0.1
=====================================

R16 is two clean builds of commit 4298439, side by side on this machine,
each cloned into a folder of its own with an empty ``build/`` and started
at 15:07: E ran ``make release`` and F ran ``make tile-views top-final
views`` with the top on CPUs 7 to 14. The tile ran on six threads, the top
on eight. Release 1.0.1 is the commit that E built (tag ``release-1.0.1``).

What changed since R15
======================

R15 (``r15-repeatable.rst``) left two items open: hold at FF of +0.6 ps,
below release 1.0's +2.3 ps, and one data pin 0.8 ps over the slew limit.
Commit 4298439 makes two changes to the top's last stages and none to the
tile, the RTL or the constraints:

- The final stage's hold swap (``flow/top/hold_swap.tcl``) now works to
  4 ps of hold at FF, and where a path has no LVT logic to slow, such as a
  scan path from one register's output straight to the next one's scan
  input, it swaps the path's launching register to RVT instead, if that
  register keeps 20 ps of setup at SS. RVT has the same footprint, so no
  wire moves. In R15 the worst path was of that kind
  (``u_collector.g_lane[1].write_select[3]`` into
  ``g_entry[2].data[20]/SI``, whose capture clock comes 27.6 ps later
  through a gated branch at FF). Tried first on R15's final database: hold
  at FF went from +0.6 to +4.1 ps with one register swapped.
- The ECO stage repairs slew with the route stage's margin of 10%
  (``repair_design -slew_margin 10``). On R15's final extraction 21 pins
  stood within 10% of the 320 ps limit, and the pin over it,
  ``u_bank_9.sram_wdata[103]/D``, is driven straight by the tile output
  ``u_tile_4/bank1_wdata[103]`` over 26 fF of wire, which the ECO's repair
  without margin had left.
- The release runs of the two levels now run side by side
  (``flow/signoff.sh``); the top's reads the tile's recorded report.

Repeatability
=============

``python3 flow/stage_checksums.py build OTHER`` (``make checksums``) on E
and F, after F ended and while E's sign-off ran:

===================  ================  ================
Tile output          E                 F
===================  ================  ================
``1_synth.v``        d47378ebf66d3c6a  d47378ebf66d3c6a
``cts.odb``          4a435cda424000ca  4a435cda424000ca
``route.odb``        4d3f705d3806476f  4d3f705d3806476f
``final.odb``        c219b7bc2404470a  c219b7bc2404470a
``final.def``        8ec75ea83d048f19  8ec75ea83d048f19
``final.v``          537762d8cd0010d1  537762d8cd0010d1
``final.spef``       90a7b041dc2324e5  90a7b041dc2324e5
``final.gds``        338e73593d195d6e  338e73593d195d6e
``views/*.lib``      equal             equal
===================  ================  ================

===================  ================  ================
Top output           E                 F
===================  ================  ================
``1_synth.v``        bf4ff6ef5b7f247d  bf4ff6ef5b7f247d
``place.odb``        5c063e38c71010fe  5c063e38c71010fe
``cts.odb``          5405a0f325babd01  5405a0f325babd01
``route.odb``        230939e01b0ffd9a  df9f59c352db3062
``route.spef``       ba282c0754627842  ba282c0754627842
``eco.odb``          38024292a6d6a058  a5a02d58029a3b27
``final.odb``        3e0a0e89aaf75566  c108e1de410a4082
``final.def``        88caa78057aa1738  88caa78057aa1738
``final.v``          8fb5d386a02136b3  8fb5d386a02136b3
``final.spef``       273c13cb87fca391  273c13cb87fca391
``final.gds``        cc400a87f1d5337f  cc400a87f1d5337f
===================  ================  ================

The tile is byte-identical at every stage; its outputs are also those of
R15, since 4298439 does not change the tile. At the top, the final netlist,
DEF, SPEF and GDS are byte-identical, and the databases from routing on
differ, as in R15. One new fact: E's ``route.odb`` equals R15's C
(230939e0...) and F's equals R15's D (df9f59c3...), and E and C ran the
top on CPUs 0 to 7, F and D on CPUs 7 to 14. The difference is therefore
not random between runs; it follows the build's CPU set (or its folder),
which no DEF shows. Its cause inside the database was not found. Both
builds stopped in the ECO's routing with DRT-1231 on the same pin as R15
(``u_collector.g_lane[1].g_entry[2].data[3]$_DFF_P_/SE``) and finished in
``eco_retry.tcl``.

Top figures
===========

==========================  ==================  ==================  ==================
Figure                      R14 (release 1.0)   R15                 R16 (1.0.1)
==========================  ==================  ==================  ==================
Setup at SS (sign-off)      +13.9 ps            +5.2 ps             +5.4 ps
Hold at FF (sign-off)       +2.3 ps             +0.6 ps             +4.1 ps
Clock slew, register pins   37.0 ps TT          27.9 ps TT          27.89 ps TT
Worst data pin slew at SS   under 320 ps        320.8 ps            297.5 ps
Register spread at SS       59.2 ps             62.9 ps             63.1 ps
SRAM lead at SS             53.9 to 123.4 ps    40.9 to 66.8 ps     40.9 to 66.9 ps,
                                                                    mean 54.5
Hold buffers (SRAM inputs)  1,862 (131)         2,132 (610)         2,133 (610)
Top own cells               20,968              21,329              21,347
Drop VDD / VSS              1.61% / 1.45%       not recorded        1.62% / 1.44%
Power (bench workload)      194.4 mW            not recorded        194.95 mW
==========================  ==================  ==================  ==================

The final stage's hold swap found the R15 path again at +0.6 ps and swapped
seven cells: six LVT cells on other paths to RVT and the launching register
``u_collector.g_lane[1].write_select[3]`` to ``SDFHx1_ASAP7_75t_R``. Hold at
FF is +4.1 ps in the flow and in sign-off, above release 1.0's +2.3 ps.
The ECO's slew repair buffered 17 nets, and the worst data pin slew in
sign-off is now 297.5 ps at SS (``u_bank_9.sram_wdata[110]/D``). The top
register spread (63.1 ps at SS against the plan's 60 ps) and two SRAM leads
(``u_sram_4`` 44.5 ps, ``u_sram_12`` 40.9 ps against 60 +/- 15 ps) are as
in R15 and stay open; neither is a sign-off limit.

Sign-off and own checks
=======================

E's ``make release`` ran ``flow/signoff.sh`` with ``RELEASE=1`` on six
threads, nothing by hand:

- ``dre_tile``: SIGNOFF PASS, 27 passed (850 s); with the release bars
  SIGNOFF PASS, 28 passed (1,294 s). Figures as in R15: setup +17.7 ps at
  SS, hold +8.4 ps at FF, clock slew 23.0 ps at TT, drop 0.35%, 9.18 mW,
  20,821 cells; coverage 99.5% of lines and 98.8% of branches; mutants
  96.7% of all (29 of 30) and 85% of control (17 of 20).
- ``dre``: SIGNOFF PASS, 29 passed (2,834 s; DRC 2,824 s of it). Coverage
  99.7% and 99.3%, mutants 30 of 30 and 20 of 20, DRC 0 violations, drop
  1.62% VDD and 1.44% VSS, electrical 13 of 13.
- ``dre`` with the release bars: SIGNOFF PASS, 30 passed (3,241 s), beside
  the tile's release run.
- Own checks, all passed: scan shift through the tile's 4 and the top's 17
  chains, the four-state reset on both final netlists, the layout reports
  (floorplan 33 of 33 rules, SLVT 1.2% of 187,915 cells), the timing
  reports (port registers within 22.2 ps at SS), flat timing (setup +5.4 ps
  at SS; hold at SS +13.7 ps on its worst top path and +24.5 ps inside the
  tiles, at FF +4.1 ps and +12.1 ps), the
  views and their check.

Timeline of E: the tile from 15:07 to its views at 16:05, the top from
16:05 to its final database at 18:40 (routing from 16:11 to 17:08, the ECO 37 min until
DRT-1231 and its retry 52 min), the recorded sign-off with the own checks
from 18:41 to 19:48, the release runs from 19:48 to 20:42, when ``make
release`` ended with ``signoff: every step passed`` (exit 0), 5 h 35 min
after the start. F ran beside it to its final database and views. The
integration notes were written again from E's reports with
``INTEGRATION_RUN=R16 INTEGRATION_COMMIT=4298439``, since the release
commit's default names R14.

.. image:: pictures/r16-top-route.png
   :width: 700
