=====================================
R08: top to GDS and its full sign-off
=====================================

The top was rebuilt with ``make top-final`` (eight threads on CPUs 0 to 7)
at commit dea24aa, from placement on, against the signed-off tile of R07.
Against R06 it has a buffer on every data port, its port registers moved
to taps at the mean clock arrival after the tree, 10 ps of hold margin and
10% of slew margin in the repair after global routing, and a timing ECO on
the routed database. ``signoff run signoff/dre.toml --record`` then ran
every check in both modes.

.. image:: pictures/r08-top-route.png
   :width: 700

Flow results
============

======================  ===============  ==============  ===============
Stage                   Setup WNS / TNS  Hold WNS at SS  Hold WNS at FF
                        at SS (ps)       (ps)            (ps)
======================  ===============  ==============  ===============
Placed, ideal clocks    -0.6 / -5        not run         not run
After the tree          +5.0 / 0         -79.4           -62.8
Global route            -148.8 / -38,362 -83.9           -65.2
Repair and re-route     -7.8 / -163      +9.7            -21.7
ECO, before its repair  -18.0 / -186     -6.6            -17.0
Final, extracted        -16.3 / -195     +12.0           +2.8
======================  ===============  ==============  ===============

Hold repair after the tree stopped short of its margin (RSZ-0064) at -62.8
ps at FF, because the clock gates in the collector sit on early taps and
their registers clock up to 120 ps before their scan neighbours at FF.
The repair after global routing and the ECO added the rest, 9,542 hold
buffers in all. Global routing had no overflow. Detailed routing took 38
minutes and the ECO's routing of 754 nets 29 minutes, both with no marker.
The final top has 27,613 cells of its own, and the whole design 196,181
(eight tiles of 21,071), 1.7% of them SLVT.

Clock arrivals at SS on the final database, with the tiles' registers at
their clock pin plus the tile view's insertion of 169.9 ps:

=====================  =====  =======  =======  =======  ========
Sinks                  Pins   Min ps   Mean ps  Max ps   Spread
=====================  =====  =======  =======  =======  ========
Top registers          6,527  283.4    385.4    430.6    147.1
SRAM clock pins        16     323.2    352.8    401.4    78.2
Tile clock pins        8      212.1    246.4    318.4    106.4
Tile registers         8      381.9    416.2    488.3    106.4
=====================  =====  =======  =======  =======  ========

The SRAMs lead the registers in front of them by 54.5 ps on average (12.3
to 76.5 ps) against the planned 60 ps. Tiles 0, 1, 2, 4 and 5 lie within
11 ps of the top registers' mean; tiles 3, 6 and 7, the farthest from the
clock port, trail it by 55, 69 and 103 ps, because their chains are
already as short as the stage limit allows.

Sign-off
========

The run with ``--record`` ended in SIGNOFF FAIL, with 24 checks passed and
five failed, because ``signoff/pending`` did not exist yet when it started.
Its figures are in ``runs/signoff.csv``. A second full run with the pending
rows ended in SIGNOFF OPEN: 25 checks passed (its figures within 2% of the
record), and equiv, rtl, ir, slack and clocks stay open. The misses, each a
row of ``signoff/pending``:

- ``slack``: setup -16.7 ps at SS from ``out_ready`` to
  ``u_collector.out_data[10]`` (29 endpoints, -202 ps in all). Hold passes
  at every corner in both modes.
- ``clocks``: one port register behind a clock gate lies 53.2 ps before the
  mean against 47.1 ps, and 59 register clock pins reach 104.6 ps of slew
  at TT against 60 ps, on the tap nets that the moved port registers joined
  without a buffer.
- ``ir``: 3.94% static drop on VDD and 3.90% on VSS against 2.0%.
- ``equiv``: the tiles' 32 scan inputs differ from the synthesised netlist
  (a 'tool:' row: the configuration cannot name a macro's pins as
  inserted).
- ``rtl``: all 64 compared outputs differ from the RTL, as in R06.

Bench, coverage (99.7% of lines, 99.3% of branches), mutants (96.7%, and
100% in control logic), gatesim, size, structure, design, crossings,
placement, macros, grid, routing, lvs, drc, power, parasitics, corners,
electrical, sdc, constrained, exceptions, levels and goals passed. The DRC
deck found no marker in the 221 of 1,104 windows that it drew. Hold slack is
+12.3 ps at SS and +3.0 ps at FF in both modes, and setup at FF +126.5 ps.
The clock reaches the top registers at 385.4 ps mean at SS with 147.1 ps of
skew. The wire length is 520,525 um with 283,623 vias, and the power on the
bench's workload 192.9 mW, 178.2 mW of it in the tiles and SRAMs.

Own checks
==========

Each own check ran on the final databases of R07 and R08 and wrote its
report into ``runs/reports/``.

- Scan shift (``tests/scan_shift.sh dre``): all 17 chains of the final
  netlist shift, 2,601 to 2,604 flops in chains 0 to 15 and 40 in chain 16
  (13 minutes in Icarus). The tile's four chains of 1,096 to 1,098 flops
  shift on its own final netlist.
- Four-state reset (``tests/reset_x.sh`` with both final netlists): no
  control output is unknown after reset.
- Flat timing (``make reports-flat``, ``runs/reports/flat_timing.txt``): in
  sta with both netlists and every tile's SPEF by ``-path``, setup at SS is
  -44.5 ps on the same ``out_ready`` path, 28.2 ps worse than the top's own
  run, because the flat mean clock arrival that the port budgets count from
  takes in the tiles' registers too. Hold at FF is -6.1 ps flat from
  ``u_tile_4/bank0_wdata[50]`` to the scan input of
  ``u_bank_1.sram_wdata[127]``, a miss that the top's own run on the tile's
  views does not see (+2.8 ps there). Hold inside a tile is 11.7 ps flat
  and 11.5 ps alone at FF, not the 4 to 6 ps loss that was expected. Every
  net of the top and the tiles carries parasitics.
- Clock report (``runs/reports/dre/clock.txt``): as in the table above; 11
  of 174 registers at ports lie more than 30 ps off the mean at SS (53.2 ps
  at worst).
- Vt mix: 0.0% SLVT at the top, 2.0% in the tile, 1.7% over the whole
  design, against 28%.
- Floorplan: channels between tile columns 11.87 to 11.92 um, SRAM pin
  channels 12.0 um, every port on its planned edge and every tile pin on
  the spine edge (32 rules pass).
