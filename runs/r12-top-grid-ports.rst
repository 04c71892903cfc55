=============================================
R12: grid beside the tiles, scan ports, ECO
=============================================

R10 left the top with two sign-off misses, the static drop (5.02% on VDD
and 2.83% on VSS against 2.5%) and ``scan_out[6]`` without a port buffer,
and the floorplan report found ``scan_in[8]``, ``[9]``, ``[14]`` and
``[15]`` off the south edge. R12 rebuilds the top from the floorplan with
``make build/dre/final.odb`` (eight threads on CPUs 0 to 7) at commits
7cd56a8 to e7d817c, against the R11 tile views. The tile was rerouted with
the shared route and finish steps of ``flow/steps.tcl`` and came out
byte-identical (``route.odb``, ``final.def``, ``final.v`` and its views).

Static drop
===========

Sorting the R10 drop by row showed that two rows alone were over 1.7%:

============  =====  ==========================  ===================
Row (y, um)   Rail   Worst drop                  Next worst row
============  =====  ==========================  ===================
167.13        VDD    5.02% (x 178.0)             1.61% (y 197.19)
64.26         VSS    2.83% (x 67.9)              1.41% (y 31.89)
============  =====  ==========================  ===================

They are the last rows below the north tiles and above the south tiles.
The tiles' macro grid had a halo of 1.08 um, and the rows stop 1.08 um
from the tiles, so the core's M5 straps were cut exactly at those rails,
and pdngen trimmed them back to the next via (M5 ended at y 166.613 and
began at y 64.777). Each rail was fed only from the 12 um channels between
tile columns, 93 um apart, and the clock buffers around the H-tree's
leaves sit on it. With a halo of 0.54 um the straps reach y 167.153 and
64.237 and drop a via on both rails.

======  ======================  ======================
Rail    R10                     R12
======  ======================  ======================
VDD     5.02% at (178.0, 167.1)  1.39% at (147.4, 138.5)
VSS     2.83% at (67.9, 64.3)    1.40% at (356.7, 130.1)
======  ======================  ======================

The worst points are now in the spine, at clock buffers of the register
regions. The maps are drawn by ``flow/reports/ir_map.py`` from sign-off's
voltage files at a full scale of 5%, R10's first and then R12's first final
database, VDD above VSS. The R12 figures were read without the tiles' own
power (see Sign-off), so the release run's figures are the ones that
count.

.. image:: pictures/r12-drop-before-vdd.png
   :width: 340

.. image:: pictures/r12-drop-after-vdd.png
   :width: 340

.. image:: pictures/r12-drop-before-vss.png
   :width: 340

.. image:: pictures/r12-drop-after-vss.png
   :width: 340

Scan ports
==========

``flow/top/pins.tcl`` named the south scan ports by the pattern
``scan_in\[1?\]`` and the escaped names ``scan_in\[8\]`` and
``scan_in\[9\]``. Four of them matched no constraint, and the pin placer
put them on the west and east edges next to their tiles. The ports are
now named one by one, and all 27 lie on the south edge.

The reordering of the top's scan flops after the tree moved each
``scan_out`` port to its chain's new last flop. Sixteen ports got buffers
from the later repair of the long wire, but ``scan_out[6]`` met the flop's
``QN`` straight. The reordering now puts a buffer of its own beside each
port (``scan_out_buffer_0`` to ``_16``), and the final stage stops on any
output port without a buffer, as the tile's does.

Setup on out_ready
==================

The first final database of R12 missed setup at SS by 4.9 ps on 29
endpoints, all from ``out_ready`` into the collector's output and skid
flops. The ECO's setup repair had stopped at +0.5 ps on the route stage's
extraction, and the 77 rerouted nets read 5 ps worse. A repair with a
10 ps setup margin stopped with RSZ-0074 (no tree from the global routes
for a buffer's net). The ECO now swaps the 98 non-hold cells in the fan-out
of ``out_ready`` up to the flops from LVT to SLVT before its repair. The
footprint is the same, so the wires stay as routed, and the hold repair
keeps 10 ps of setup margin, so that no hold buffer lands on those paths
again.

::

  first final: setup_wns_ss_ps -4.9, setup_tns_ss_ps -75.7, hold_wns_ff_ps 2.3
  final:       setup_wns_ss_ps 14.0, setup_tns_ss_ps 0.0,   hold_wns_ff_ps 2.3

In the clean build of the release (R13), the ECO's detailed routing
stopped with DRT-1231 (``u_collector.g_lane[0].g_entry[2].data[1]$_DFF_P_/SE``
without an access point), on a net that the repair had not touched.
Routing again in the same session, with that net's wires dropped, ended
with 277 markers that 64 iterations did not clear. The ECO stage now saves
the repaired block before routing, and ``flow/top/eco_retry.tcl`` routes
it again in a session of its own, with the nets of the reported pins
dropped as well (commit 33820cb). R12 itself did not meet the error.

Flow results
============

======================  ===============  ==============  ===============
Stage                   Setup WNS / TNS  Hold WNS at SS  Hold WNS at FF
                        at SS (ps)       (ps)            (ps)
======================  ===============  ==============  ===============
Placed, ideal clocks    +59.1 / 0        not run         not run
After the tree          +2.3 / 0         +22.7           +6.6
Global route            -25.4 / -137     +20.5           +0.8
Repair and re-route     -2.9 / -23       +21.3           +7.5
ECO, before its repair  -5.7 / -53       +10.2           -2.0
Final, extracted        +14.0 / 0        +14.0           +2.3
======================  ===============  ==============  ===============

Global routing had no overflow, detailed routing took 33 minutes and the
ECO's routing of 77 nets 28 minutes, both with no marker. The top has
20,968 cells of its own. The tree's balance at SS on the final database
(flow report ``final.txt``):

===================  =========  =========  =========  ======
Group                Min (ps)   Mean (ps)  Max (ps)   Spread
===================  =========  =========  =========  ======
Top registers        421.9      447.6      481.1      59.2
SRAM clock pins      324.7      382.0      398.2      73.5
Tile registers       440.6      445.2      450.1      9.5
===================  =========  =========  =========  ======

The top registers' spread is under the aim of 60 ps (R10: 80.8 ps), the
SRAMs lead the registers by 65.6 ps on average, and the tile registers sit
2.4 ps before the top registers' mean. There are 1,862 hold buffers.

Sign-off
========

A full ``signoff run signoff/dre.toml`` on the final database
(``build/so_r12``, not recorded) passes every check of the design: setup
+13.9 ps at SS (``out_ready`` into ``u_collector.skid_valid``), hold
+2.3 ps at FF in both modes, the drop above, every output port buffered,
equiv and rtl, 0 DRC markers in 221 of 1,104 windows, and routing, LVS,
clocks, electrical, power and coverage. It ends in SIGNOFF FAIL on two
checks of the run itself. ``levels`` found no tile run of its own on the
tile's GDS, which the shared finish steps had written again, and so
``power`` left the tiles' own 9.185 mW each out (121.0 mW against
R10's 194.4 mW), which ``record`` flagged. Both are judged again in the
release run, where the tile is signed off first.

========================  ===================  ===================
Item                      R10                  R12
========================  ===================  ===================
Setup at SS               +7.5 ps              +13.9 ps
Hold at FF                +3.1 ps              +2.3 ps
Static drop VDD / VSS     5.02% / 2.83%        1.39% / 1.40%
Unbuffered output ports   1 (``scan_out[6]``)  0
Scan ports off the plan   4                    0
Top register spread, SS   80.8 ps              59.2 ps
Hold buffers              1,789                1,862
Top cells                 20,824               20,968
========================  ===================  ===================

The hold margin at FF (2.3 ps, a feeder flop into a collector flop's scan
input) is thin. The SRAM lead ranges over 73.5 ps, wider than the aim of
60 +/- 15 ps for every SRAM.
