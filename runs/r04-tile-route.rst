====================================
R04: tile clock tree, route and GDS
====================================

The tile of R01 was taken through ``make tile-cts tile-route tile-final
tile-views`` (four threads) at commit 6d0e9a5, with the RTL of R01.

.. image:: pictures/r04-tile-final.png
   :width: 600

Results
=======

====================  ===============  ==============  ===============  ================
Stage                 Setup WNS / TNS  Hold WNS at SS  Setup WNS at FF  Hold WNS at FF
                      at SS (ps)       (ps)            (ps)             (ps)
====================  ===============  ==============  ===============  ================
After the tree        +11.6 / 0        +18.5           +147.5           +8.0
Global route          -62.0 / -8,542   +17.6           +61.7            +6.9
Repair and re-route   +0.8 / 0         +15.2           +130.3           +8.5
Final, extracted      -8.2 / -254      +10.3           +111.9           +4.4
====================  ===============  ==============  ===============  ================

Global routing had no overflow, and the detailed router left no DRC marker.
check_antennas found nothing (ASAP7 has no antenna rules). The clock tree
reaches the 4,390 registers at 179.2 to 206.1 ps (mean 191.0 ps) at SS, a
spread of 26.9 ps against the plan's 200 ps and 30 ps, with at most 26.1 ps
of clock slew. The final tile has 19,771 cells: the tree added 874 and hold
repair 2,682 buffers, mostly on the scan paths. Utilization is 60.3%, and
419 cells (2.1%) are SLVT. Detailed routing took 53 minutes of the 58.

All 46 failing endpoints of the final database are ``scan_en`` into the
flops' SE pins, which the flow's SDC times as a 450 ps input because it
leaves ``scan_en`` free. The functional sign-off mode holds ``scan_en`` at
0 and the shift mode runs at 10 ns, so neither times these paths at 941 ps.
The worst functional path has +24.9 ps in the flow's own timing.

Sign-off on the routed tile
===========================

``signoff run --only placement,routing,slack,clocks,electrical,sdc,constrained``
on the first routed database (before the ``scan_out`` buffers below) passed
placement, routing, slack, clocks, sdc and constrained, with +29.5 ps of
setup slack at SS, +4.8 ps of hold at FF, 191.4 ps of clock latency, 27.8 ps
of skew and 14.8 ps of port skew. It failed electrical on ``port_buffers``:
the four ``scan_out`` ports were driven straight by the last flop of each
chain. ``cts.tcl`` now puts a buffer on each ``scan_out`` before the tree,
and the final stage checks that a buffer drives every output port.
The same run on the final database with those buffers passed all seven
groups (electrical 13 of 13), with +24.9 ps of setup slack at SS and +4.9
ps of hold at FF over 22,670 timed endpoints.

What was not run
================

Power, IR drop, DRC and LVS, equivalence, gate-level simulation and the
``shift`` mode at the tile's own run were not part of this run. The 4.8 ps
of hold at FF is thin, since flat timing is expected to read a few
picoseconds worse inside a block.
