==========================================
R10: top rebuilt against the R11 tile
==========================================

R08 left the top open on setup at ``out_ready``, static drop, clock
balance and slew, equivalence and the register-to-RTL check, and flat
timing found a hold miss out of a tile. R10 rebuilds the top from
synthesis with ``make top-final`` (eight threads on CPUs 0 to 7) against
the tile of R11. The final stage was run again as committed in 95f9e0e, to rename
nets that the Verilog netlist joined to cells and ports of the same name
(see Equivalence). The changes against R08:

- Synthesis maps every flop with the inverter on ``QN``, so that each
  stores its RTL value (873 more inverters, 38 um2).
- ``rtl/dre.sv`` connects the tiles' scan chains to the scan ports, and
  the flow stitches the top's flops in after each tile.
- The clock is an H-tree with fixed buffers from a ``clk`` pin moved to the
  north edge, with delay chains from its eight leaves to the tiles, to
  regions of top registers and to each clock gate (Hureaulite-DRE
  specification, section Clock trees).
- The top's flops of each scan chain are reordered by clock net after the
  tree.
- The collector's output and skid flops are held beside ``out_ready``
  during placement.
- The grid has M5 and M7 straps on a 5.4 um pitch and M8 straps on 12.5 um.
- The flow SDC gives ``scan_en`` the shift period into both clocks and
  derates the tiles' views early by a further 10% for hold.

.. image:: pictures/r10-top-route.png
   :width: 700

Flow results
============

======================  ===============  ==============  ===============
Stage                   Setup WNS / TNS  Hold WNS at SS  Hold WNS at FF
                        at SS (ps)       (ps)            (ps)
======================  ===============  ==============  ===============
Placed, ideal clocks    +43.3 / 0        not run         not run
After the tree          +7.3 / 0         +22.7           +9.0
Global route            -15.8 / -93      +18.5           -5.4
Repair and re-route     -5.7 / -11       +22.4           +2.1
ECO, before its repair  -16.0 / -32      +9.3            -1.5
Final, extracted        +7.6 / 0         +13.7           +3.1
======================  ===============  ==============  ===============

Global routing had no overflow. Detailed routing took 32 minutes and the
ECO's routing of 61 nets 30 minutes, both with no marker. A first try of
the tree with a double-width rule on the trunk left three ``Rect Only``
markers on M4 that detailed routing could not clear; the trunk now keeps
double spacing only. The top has 20,824 cells of its own and the whole
design 187,360, 1.2% of them SLVT.

Clock tree
==========

Arrivals at SS and FF on the final database (``runs/reports/dre/clock.txt``;
tile registers are the tile's clock pin plus its view's insertion):

================  ======  ==================================  ==================================
Sinks             Pins    R08 at SS: min / mean / max, spread  R10 at SS: min / mean / max, spread
================  ======  ==================================  ==================================
Top registers     6,527   283.4 / 385.4 / 430.6, 147.1        402.5 / 446.8 / 483.3, 80.8
Gated registers   2,688   not reported                         430.3 / 444.0 / 460.3, 30.0
SRAM clock pins   16      323.2 / 352.8 / 401.4, 78.2         324.9 / 378.5 / 393.8, 69.0
Tile registers    8       381.9 / 416.2 / 488.3, 106.4        440.4 / 445.0 / 453.3, 12.9
================  ======  ==================================  ==================================

At FF the top registers span 249.0 to 302.1 ps (53.1 ps), the gated ones
20.3 ps and the tiles' registers 9.3 ps. The tiles' registers lie 1.8 ps
before the top registers' mean at SS and 1.1 ps at FF (R08: 30.8 and 8.1
ps after it, the eastern tiles up to 103 ps). The SRAMs lead the registers
in front of them by 73.2 ps on average at SS (56.5 to 126.3 ps), against
the plan's 60 +/- 15 ps: the mean is 13 ps over and some SRAMs lead far
more, because their taps were chosen on estimated wires. The register
spread of 80.8 ps misses the aim of 60 ps. The regions' means lie within
12 ps of the tiles' registers and the gates' within 13 ps of the ungated
registers; the rest is skew inside the trees that the builder made below
each region (up to 45 ps within one).

Hold buffers by class of path (``flow/reports/hold_buffers.tcl`` on both
final databases):

=============  =====  =====
Class          R08    R10
=============  =====  =====
SRAM inputs    694    114
Tile inputs    2      0
Scan           4,962  1,022
Ports          248    191
Registers      1,472  462
Total          7,378  1,789
=============  =====  =====

Most of the saving on scan paths comes from reordering the chains by
clock net (in a trial on the R10 tree: 5,386 scan hold buffers without it,
1,028 with it).

Setup on out_ready
==================

R08's worst path ran from ``out_ready`` to ``u_collector.out_data[10]`` at
-16.7 ps (sign-off, SS), through the collector's merge with hold buffers on
it. In R10 the output flops sit beside the pin; the flow's worst path from
``out_ready`` ends at ``u_collector.out_data[18]`` at +10.9 ps, and the
worst path of the top is the collector's round-robin merge at +7.6 ps.

Static drop
===========

Trials on R08's layout, with its grid ripped up and rebuilt and sign-off's
instance powers and bump sources (worst drop VDD / VSS): R08's grid 3.94 /
3.90%; M5 at 5.4 um 2.40 / 3.01%; M6 at 5.4 um as well 2.38 / 2.92%; M7 at
5.4 um as well 2.09 / 2.51%; M5, M7 at 5.4 um and M8 at 12.5 um 2.00 /
1.53%, which was taken. In R08 the worst point lay in the pin channel of
SRAMs 2 and 10, where the channel had one M5 strap per rail and the M1 rails
carried the current up to 8 um to it (14 of R08's 27.6 mV inside 6 um).

On R10's own layout the drop is 5.02% on VDD and 2.83% on VSS against
2.5%. The worst points have moved to clock buffers in the strips beside
the tiles' clock pins (``clkbuf_2_2_0_clk_region_n1`` at (178.0, 167.1) um,
``clk_delay_tile_s0_3`` at (67.9, 64.3) um), where the H-tree's delay
chains, the region roots and the gate chains crowd around each leaf. The
drop maps below are R08's; R10's were not drawn. This miss stays in
``signoff/pending``.

.. image:: pictures/r10-drop-before-vdd.png
   :width: 450

.. image:: pictures/r10-drop-before-vss.png
   :width: 450

Equivalence and the RTL
=======================

With the flops mapped to store their RTL value, ``rtl`` passes on the
synthesised top (R08: 64 of 64 outputs and 5,710 of 6,459 registers
differed). With the tiles' chains connected in the RTL, the tiles' scan
inputs match too. The first final netlist still failed both checks: nets
named after the buffers that drive them stopped the netlist reader, and
the tiles' scan nets, which kept the name of the ``scan_out`` port they
drove in the RTL, were joined to that port, which made one SRAM input
differ. The final stage now renames such nets, and both checks pass.

Flat timing
===========

``make reports-flat`` (``runs/reports/flat_timing.txt``) passes in both
modes at SS and FF: setup +5.2 ps at SS from ``out_ready`` (top's own run
+7.6 ps), hold +3.1 ps at FF inside the feeder (top's own +3.1 ps). Hold
out of a tile into the top is +35.7 ps flat at FF, and hold inside a tile
25.1 ps flat against 21.7 ps alone. Every net carries parasitics.

Sign-off
========

``signoff run signoff/dre.toml --record`` on the final database ended in
SIGNOFF OPEN: 27 checks passed, and ir and electrical stay open on their
``signoff/pending`` rows. Its figures are in ``runs/signoff.csv``. A first
run with ``--record`` ended in SIGNOFF FAIL, because ``scan_out[6]``'s
missing port buffer had no pending row yet; the second run has it.

==============================  ========================================  ==================
Figure                          R10                                       R08
==============================  ========================================  ==================
Setup slack, func, SS           +7.5 ps (TT +94.9, FF +140.7)             -16.7 ps
Hold slack, FF                  +3.1 ps in both modes (SS +13.7)          +3.0 ps
Clock latency, skew at SS       446.8 ps, 80.8 ps                         385.4, 147.1 ps
Port skew, clock slew           44.3 ps, 35.5 ps (both pass)              failed
Static drop                     5.02% VDD, 2.83% VSS, limit 2.5%          3.94%, 3.90%
equiv, rtl                      pass                                      open
DRC                             0 markers in 221 of 1,104 windows         0 markers
Power at TT                     194.4 mW, 178.1 mW in tiles and SRAMs     192.9 mW
Cells of the top, die           20,824; 104,934 um2 (goal 106,000)        27,613
Wire length                     492,003 um                                520,525 um
Coverage, mutants               99.7% / 99.3%, 100% / 100%                99.7 / 99.3, 96.7 / 100
==============================  ========================================  ==================

The DRC deck ran on the 221 of 1,104 windows that sign-off draws; no
other ``--seed`` was run.

Own checks
==========

- Scan shift (``tests/scan_shift.sh dre``): all 17 chains of the final
  netlist shift (13 minutes).
- Four-state reset on both final netlists: passes.
- Floorplan report: 32 of 33 rules pass. ``scan_in[8]`` and ``scan_in[9]``
  were placed on the west edge and ``scan_in[14]`` and ``scan_in[15]`` on
  the east edge, not on the south edge as planned.
- Clock report: 1 of 158 registers at ports lies 44.3 ps off the mean at
  SS, over the report's 30 ps, which sign-off's port skew check passes.

Still open
==========

The static drop at the clock leaves, the register spread against its aim
of 60 ps, the SRAM lead over 75 ps at some SRAMs, ``scan_out[6]`` without a
port buffer, the four scan inputs off their planned edge, and the repeated
code between the tile's and the top's scripts.
