============================================================
R02: first synthesis and top placement, and the block width
============================================================

The top was synthesized with the tile and the SRAMs as black boxes from the
RTL of commit 69d5690 and placed with ``make top-place`` (four threads),
using the tile's abstract and SS timing view from R01.

.. image:: pictures/r02-top-place.png
   :width: 700

The sixteen SRAMs form the spine, tiles 0 to 3 stand north of it in R0 and
tiles 4 to 7 south of it in MX, so that every tile's pin edge faces the
spine. The feeder is placed at the west end by the input pins, the collector
at the east end by the output pins, and the register port in the north-west
corner.

Results
=======

==================================  ==============================
Figure                              Value
==================================  ==============================
Cells after synthesis               14,534 standard cells, 8 tiles,
                                    16 SRAMs
Flip-flops, clock gates             6,567 and 64
Placed cells (taps excluded)        16,123
Die                                 453.5 x 231.4 um
Channels between tile columns       11.87 to 11.92 um
Channel between SRAM pin sides      12.0 um
Worst setup slack                   +23.4 ps
Total negative slack                0
Slew, capacitance, fanout           no violation
==================================  ==============================

The worst path is the collector's round-robin merge, from
``u_collector.last_grant[0]`` through the grant and the 8-way AND-OR of the
FIFO heads into ``u_collector.merge_beat[23]`` (877.8 ps against 901.1 ps
required). The next are ``out_ready`` into the output and skid registers,
whose select it drives. Paths to and from the tiles and SRAMs have 430 ps or
more of slack on the R01 views. The merge path is the first one to watch
once the clock tree adds skew.

Block width
===========

The requirements set ``BLOCK_WIDTH`` to 48, 56 or 64, whichever brings the
placed total nearest 204,000 cells. At 64 the placed total is
8 x 16,199 + 16,123 = 145,715 cells, about 29% below the estimate, because
the tile places at 16,199 cells against the 24,000 of the estimate. Every
size in the tile and the top shrinks with the width, so a narrower block
moves the total further from 204,000. ``BLOCK_WIDTH`` therefore stays at 64.
The tile was also placed at the other widths with the same flow, from a
copy of ``dre_pkg`` with the width changed:

=====  ====================  ==================  ===================
Width  Tile cells (synth.)   Tile cells placed   Placed total
=====  ====================  ==================  ===================
48     14,015                14,333              130,787
56     14,743                15,184              137,595
64     15,606                16,199              145,715
=====  ====================  ==================  ===================

The totals at 48 and 56 count the top's own cells at their width-64 figure,
which overstates them slightly.

What was not run
================

Clock tree, hold repair, scan stitching at the top, routing, the FF corner
and the IR analysis were not run. The tile views are placement views with no
clock insertion, so the top's slack to and from the tiles is an estimate.
