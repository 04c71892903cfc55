===========================================
R06: top scan, clock chains and first route
===========================================

The top was placed with its scan chains at commit 23cfd58, given the new
tile clock chains at commit f33a315 and routed with ``make top-final``
(eight threads), against the tile's views of R04. Its final database was
streamed with the tile's GDS of R07 and judged by a full ``signoff run``
against the tile's views of R07, as a trial ahead of R08.

.. image:: pictures/r06-top-route.png
   :width: 700

Scan
====

Every top flop is swapped for ``SDFHx1`` before global placement and the
chains are stitched on the global placement. Chains 0 to 15 each hold 408
or 407 top ``clk`` flops and two chains of one tile, 2,604 flops in all.
Chain 16 holds the 40 ``cfg_clk`` flops. The first stitch ran a chain from
its ``scan_in`` port on the south edge straight to a north tile's pin, and
placement read -379.7 ps there against the port's 420 ps budget, so half
of each strip now comes ahead of the tile. With scan flops at the top,
``scan_en`` also reached the ``cfg_clk`` registers (-361.2 ps, with no
common period), and the flow's SDC now bounds it like the other crossings.
The SDC is read after the swap, because its exceptions name the flops as
instances. The placed top then read +12.5 ps at SS with 16,309 cells.

Clock tree
==========

The register tree's root sits mid-die 140 ps after the clock port, so taps
reached the outer tiles too late (R05, and 198 ps of spread on the first
tree of this run). Each tile is now driven from the port by a chain of
BUFx12f along the channel between the tiles and the SRAMs, sized by the
measured arrival. Arrivals at SS after the tree:

=====================  =====  =======  =======  =======  ========
Sinks                  Pins   Min ps   Mean ps  Max ps   Spread
=====================  =====  =======  =======  =======  ========
Top registers          6,527  289.7    403.8    470.0    180.3
SRAM clock pins        16     322.4    366.3    430.3    108.0
Tile clock pins        8      214.9    247.5    321.5    106.6
Tile registers         8      383.1    415.7    489.7    106.6
=====================  =====  =======  =======  =======  ========

The tiles' registers now trail the top registers by 11.9 ps (54.2 ps in
R05). The chains of the three eastern tiles are as short as the 60 um stage
limit allows and still arrive 44 to 91 ps late. The SRAMs lead by 37.5 ps
against the planned 60 ps. Hold repair after the tree added 6,452 buffers,
most on scan paths.

Route
=====

======================  ===============  ===============
Stage                   Setup WNS / TNS  Hold WNS at FF
                        at SS (ps)       (ps)
======================  ===============  ===============
After the tree          -31.5 / -849     +0.7
Global route            -37.4 / -979     -44.7
Repair and re-route     -26.0 / -359     -7.6
======================  ===============  ===============

Global routing had no overflow, and detailed routing took 35 minutes with
no marker. The top holds 7,378 hold buffers.

A timing ECO on the routed database was tried with the extraction in the
same session. The detailed router crashed in its set-up (exit 139), so the
route stage now writes its own SPEF after the database, and the ECO stage
reads it.

Trial sign-off
==============

The full ``signoff run`` on this database found these misses, each of
which R08 addresses or lists:

- ``slack``: setup -30.3 ps at SS from ``u_collector.last_grant[0]`` to
  ``u_collector.merge_beat[1]`` (44 endpoints), hold -10.5 ps at FF and SS
  on scan paths into the collector.
- ``clocks``: 3 of 138 registers on port paths more than 47 ps (5% of the
  period) off the mean arrival, the worst 54.9 ps.
- ``electrical``: 60 ports met logic with no buffer between, and 4 pins had
  up to 341 ps of slew against 320 ps.
- ``ir``: 3.61% static drop on VDD and 3.88% on VSS against 2.0%, worst in
  the channels between the SRAMs of the second column.
- ``sdc``: the scan ports had no functional budget in the configuration.
- ``structure``: ``cfg_wdata[15:12]`` is unread, as the register map states.
- ``equiv``: the tiles' 32 scan inputs differ from the synthesised netlist,
  which ties them to 0.
- ``rtl``: all 64 compared outputs differ from the RTL. The same check on
  the synthesised netlist before placement fails the same way, while the
  bench passes on both netlists (``gatesim``, 22 of 22).
- ``macros``: the layout was made with the tile abstract of R04.

Bench, coverage, mutants, gatesim, crossings, placement, grid, routing,
lvs, power, parasitics, corners, constrained, exceptions, levels and goals
passed. The DRC deck found no marker in the 221 of 1,104 windows that it
drew, and took 50 minutes of the run's 55. The power on the bench's
workload was 192.9 mW, 178.2 mW of it in the tiles and SRAMs.
