===================================
Hureaulite-DRE integration notes
===================================

Hureaulite-DRE (``dre``) is a hard block of eight hardened iteration tiles
(``dre_tile``) around a spine of sixteen SRAMs, built in ASAP7 for a 941 ps
clock at SS. You place it as one macro with its own power grid up to M9,
and you feed it a core clock, a register-port clock, two resets, a pixel
stream in, a pixel stream out and the scan ports. These notes give what
you need before placing it. The ports, formats and protocols are defined in
the Hureaulite-DRE interface and the design in the Hureaulite-DRE
specification.

Release 1.2 is a new layout of the top with the tile of release 1.1. Its
RTL holds the read-only register ``BLOCKS`` at address 0x6, which counts
the blocks delivered on ``out_*`` (the Hureaulite-DRE interface, sections
Register map and Delivered blocks) and which release 1.1 added as an ECO,
and two mends of the top: the feeder takes a block's last beat while the
block's tile is free, also after a cycle with ``in_valid`` at 0, and the
register port raises ``cfg_ack`` only for a request that is still held.
The tile's layout is release 1.1's, and its timing views are written
without an output load, as the top's are. The block's outline, pins, pin
order and macro placement are release 1.1's.

Every figure names the run that produced it: R23, the ``make release`` of
release 1.2 from a clean checkout of commit 1aed4f3 (tag ``release-1.2``),
which built and signed off the tile and the top. The
tables between the markers ``.. generated`` and ``.. end of generated``
are written by ``flow/integration_tables.py`` from the views, the reports
and the sign-off results of that run, and ``make integration-doc`` writes
them again after a new run, whose name is set in ``flow/views.mk`` and
whose commit is the one checked out.

Views
=====

``make views`` writes the hand-off views of both levels from their final
databases.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - View
     - Top, in ``build/dre/views``
     - Tile
   * - Layout
     - ``dre.gds``
     - ``build/dre_tile/handoff/dre_tile.gds``
   * - Abstract
     - ``dre.lef``
     - ``build/dre_tile/views/dre_tile.lef``
   * - Timing
     - ``dre_ss.lib``, ``dre_tt.lib``, ``dre_ff.lib``
     - ``build/dre_tile/views/dre_tile_ss.lib``, ``dre_tile_tt.lib``, ``dre_tile_ff.lib``
   * - Netlist
     - ``dre.v``
     - ``build/dre_tile/views/dre_tile.v``
   * - Parasitics
     - ``dre_ss.spef``, ``dre_tt.spef``, ``dre_ff.spef``
     - ``build/dre_tile/handoff/dre_tile_ss.spef``, ``dre_tile_tt.spef``, ``dre_tile_ff.spef``
   * - Constraints
     - ``dre_func.sdc``, ``dre_shift.sdc``
     - ``build/dre_tile/handoff/dre_tile_func.sdc``, ``dre_tile_shift.sdc``

The kit has one set of extraction rules, so a single SPEF serves all three
corners, and the three files of a level are the same file under each
corner's name. The top's SPEF holds the top's own nets. The tiles' nets are
in the tile's SPEF, once for all eight instances. The netlists leave out
taps and fill.

The SRAMs have no layout in the kit, so the top's GDS holds them as empty
cells, and you must merge their layout from the SRAM supplier. Their Liberty
is a typical view only. Every figure below that rests on it (the SRAMs'
timing, their power of 3.5 mW each and the drop that follows from it) is an
estimate.

Timing views
------------

Each Liberty file is written in a session of its own corner, from
constraints that set no driving cell on either clock and no load on the
outputs. A driving cell would add its delay to every arc, and a load would
be counted in every entry of the clock-to-output tables. The views keep
no on-chip variation, because ``write_timing_model`` leaves the
constraints' derates out. The table gives the largest gap of a few compared
arcs (``in_valid``, ``out_ready``, ``cfg_req``, ``in_ready``, ``out_valid``
and ``cfg_ack``) against the full design timed with the same constraints,
5% OCV and 5 fF on the outputs. A positive figure means that the view
promises more than the design gives. Without OCV, the views match the full
design within the last column.

.. generated views

======  ==========  =========  ===========================  =============================  ========================  ===
Corner  Setup (ps)  Hold (ps)  Latest clock to output (ps)  Earliest clock to output (ps)  Without OCV, within (ps)  Run
======  ==========  =========  ===========================  =============================  ========================  ===
SS      28.4        27.9       32.6                         54.7                           1.3                       R23
TT      21.3        20.8       24.1                         39.3                           1.0                       R23
FF      17.4        16.8       19.3                         30.6                           0.8                       R23
======  ==========  =========  ===========================  =============================  ========================  ===

.. end of generated views

You must therefore add your own margin at the block's ports. A late derate
of 1.05 on cell delays covers the latest clock to output to within about 1 ps in
R10, because it applies to the views' clock-to-output arcs. It does not
apply to their setup and hold arcs, which need the figures above as margin.
A view holds one clock-to-output table, the latest path, so for hold at
your receivers take the earliest output change from the output budget
(below) rather than from the view. The tile's views keep no OCV either.

The views' clock tree paths give the earliest and the latest clock sink:
the clock pins of the top's registers and SRAMs, and the tiles' registers
at their tile's clock pin plus the tile's own insertion. To balance your
tree, use the registers' mean arrival in the clock section, not these
paths.

Outline and pins
================

The abstract is the top's die with every layer from M1 to M9 obstructed
over the whole outline, signal pins on M4 (west and east edges) and M5
(north and south edges) at the die boundary, and the supplies ``VDD`` and
``VSS`` as pins on the block's M9 straps. You must not route over the
block. Positions are along the edge, from the south-west corner (y on the
west and east edges, x on the north and south edges).

.. generated pins

Outline 453.492 x 231.390 um, origin at the south-west corner.

=====  ===================  =====  =====  ================  =============================================
Edge   Pins                 Count  Layer  Position (um)     Function
=====  ===================  =====  =====  ================  =============================================
west   ``in_valid``         1      M4     115.26            input stream, beat valid
west   ``in_last``          1      M4     115.50            input stream, last beat of a block
west   ``in_data[55:0]``    56     M4     115.74 to 128.94  input stream, four pixels
west   ``in_ready``         1      M4     129.18            input stream, beat accepted
north  ``cfg_wdata[15:0]``  16     M5     12.78 to 21.90    register port, write data
north  ``cfg_ack``          1      M5     13.74             register port, acknowledge
north  ``cfg_rdata[15:0]``  16     M5     13.98 to 22.38    register port, read data
north  ``cfg_addr[3:0]``    4      M5     15.42 to 22.14    register port, address
north  ``cfg_req``          1      M5     16.38             register port, request
north  ``cfg_clk``          1      M5     18.78             register-port clock, 5 ns
north  ``cfg_rst_n``        1      M5     19.74             register-port reset, active low, asynchronous
north  ``cfg_we``           1      M5     21.42             register port, write
north  ``scan_in[7:0]``     8      M5     115.74 to 431.34  scan chain inputs
north  ``clk``              1      M5     227.58            core clock, 941 ps
east   ``out_valid``        1      M4     107.58            output stream, beat valid
east   ``out_first``        1      M4     107.82            output stream, first beat of a block
east   ``out_last``         1      M4     108.06            output stream, last beat of a block
east   ``out_data[39:0]``   40     M4     108.30 to 117.66  output stream, four pixels
east   ``out_tile[2:0]``    3      M4     117.90 to 118.38  output stream, tile of the beat
east   ``out_ready``        1      M4     118.62            output stream, beat accepted
south  ``scan_in[16:8]``    9      M5     1.02 to 337.26    scan chain inputs
south  ``scan_out[16:0]``   17     M5     21.42 to 431.58   scan chain outputs
south  ``scan_en``          1      M5     115.74            scan shift enable, 0 in operation
south  ``rst_n``            1      M5     226.62            core reset, active low, asynchronous
=====  ===================  =====  =====  ================  =============================================

.. end of generated pins

Floorplan
=========

Tiles 0 to 3 are placed north of the spine in R0 and tiles 4 to 7 south of
it in MX, so that every tile's pin edge faces the spine. Under each tile
column, two facing pairs of upright SRAMs hold the two banks of the north
and the south tile. The western SRAM of a pair is mirrored (MY) so that
both pin sides face the channel between them. The feeder sits at the west
end of the spine beside the input pins, the collector at the east end
beside the output pins, and the register port in the north-west corner.
Positions are from R23's final database.

.. generated macros

=====================  ===============  ===========  ===============  ================
Instance               Master           Orientation  Lower left (um)  Upper right (um)
=====================  ===============  ===========  ===============  ================
``u_tile_0``           dre_tile         R0           22.61, 168.21    115.76, 230.31
``u_tile_1``           dre_tile         R0           127.63, 168.21   220.78, 230.31
``u_tile_2``           dre_tile         R0           232.70, 168.21   325.85, 230.31
``u_tile_3``           dre_tile         R0           337.78, 168.21   430.93, 230.31
``u_tile_4``           dre_tile         MX           22.61, 1.08      115.76, 63.18
``u_tile_5``           dre_tile         MX           127.63, 1.08     220.78, 63.18
``u_tile_6``           dre_tile         MX           232.70, 1.08     325.85, 63.18
``u_tile_7``           dre_tile         MX           337.78, 1.08     430.93, 63.18
``u_sram_0.u_macro``   fakeram_256x128  MY           23.15, 73.68     39.87, 157.68
``u_sram_1.u_macro``   fakeram_256x128  MY           69.72, 73.68     86.44, 157.68
``u_sram_2.u_macro``   fakeram_256x128  MY           128.20, 73.68    144.92, 157.68
``u_sram_3.u_macro``   fakeram_256x128  MY           174.77, 73.68    191.49, 157.68
``u_sram_4.u_macro``   fakeram_256x128  MY           233.25, 73.68    249.97, 157.68
``u_sram_5.u_macro``   fakeram_256x128  MY           279.82, 73.68    296.54, 157.68
``u_sram_6.u_macro``   fakeram_256x128  MY           338.30, 73.68    355.02, 157.68
``u_sram_7.u_macro``   fakeram_256x128  MY           384.87, 73.68    401.59, 157.68
``u_sram_8.u_macro``   fakeram_256x128  R0           51.87, 73.68     68.59, 157.68
``u_sram_9.u_macro``   fakeram_256x128  R0           98.44, 73.68     115.16, 157.68
``u_sram_10.u_macro``  fakeram_256x128  R0           156.92, 73.68    173.64, 157.68
``u_sram_11.u_macro``  fakeram_256x128  R0           203.49, 73.68    220.21, 157.68
``u_sram_12.u_macro``  fakeram_256x128  R0           261.97, 73.68    278.69, 157.68
``u_sram_13.u_macro``  fakeram_256x128  R0           308.54, 73.68    325.26, 157.68
``u_sram_14.u_macro``  fakeram_256x128  R0           367.02, 73.68    383.74, 157.68
``u_sram_15.u_macro``  fakeram_256x128  R0           413.59, 73.68    430.31, 157.68
=====================  ===============  ===========  ===============  ================

.. end of generated macros

.. generated channels

=====================================  =====================  ==========
Channel                                Between                Width (um)
=====================================  =====================  ==========
between tile columns                   u_tile_0 to u_tile_1   11.87
between tile columns                   u_tile_1 to u_tile_2   11.92
between tile columns                   u_tile_2 to u_tile_3   11.92
between tile columns                   u_tile_4 to u_tile_5   11.87
between tile columns                   u_tile_5 to u_tile_6   11.92
between tile columns                   u_tile_6 to u_tile_7   11.92
between the pin sides of an SRAM pair  u_sram_0 to u_sram_8   12.00
between the pin sides of an SRAM pair  u_sram_1 to u_sram_9   12.00
between the pin sides of an SRAM pair  u_sram_2 to u_sram_10  12.00
between the pin sides of an SRAM pair  u_sram_3 to u_sram_11  12.00
between the pin sides of an SRAM pair  u_sram_4 to u_sram_12  12.00
between the pin sides of an SRAM pair  u_sram_5 to u_sram_13  12.00
between the pin sides of an SRAM pair  u_sram_6 to u_sram_14  12.00
between the pin sides of an SRAM pair  u_sram_7 to u_sram_15  12.00
=====================================  =====================  ==========

.. end of generated channels

The core is inset 1.08 um from the die on every side. The end zones for
the feeder and the collector are 21.5 um wide, and 10.5 um separate the
spine from the tile rows. Standard-cell rows are cut 1.08 um around every
macro, and the core grid keeps 0.54 um clear of each tile. Soft placement blockages
cover the gap behind each column's SRAM pairs and the channels between tile
columns, so that the placer leaves them to repair and routing. The tiles
route on M1 to M6 and the top's signals up to M7. Because the SRAMs block
M1 to M4, top signals cross them on M5 to M7 and cross the tiles on M7.

Tile pins
---------

The tile's pins lie on its south edge, which faces the spine, in three
bands. The bank-0 pins take the west half of the edge, above the western
SRAM pair of the column that holds bank 0 of both tiles, and the bank-1
pins the east half, above the eastern pair. Read and write data alternate
bit by bit, so that the two wires of a bit run side by side to the SRAM,
and the request pins lie next to the middle. The settings, load, collector,
clock, reset and scan pins form a narrow band at the middle of the edge,
where the two pairs meet. Its wires reach the feeder's word bus and the
collector buses, which run along the spine on M6 over the SRAMs. In MX the
west-to-east order is kept, so the south tiles have the same order as the
north ones.

.. generated tile pins

Tile outline 93.15 x 62.10 um, 604 signal pins on the south edge, west to east.

======  =============================================================  =====  =====  ==============
Band    Pins                                                           Count  Layer  x (um)
======  =============================================================  =====  =====  ==============
bank 0  ``bank0_rdata[127:0]`` and ``bank0_wdata[127:0]``, bit by bit  256    M5     1.74 to 40.00
bank 0  ``bank0_addr[7:0]``                                            8      M5     40.14 to 41.10
bank 0  ``bank0_we``                                                   1      M5     41.24
bank 0  ``bank0_ce``                                                   1      M5     41.39
middle  ``set_thresh[11:0]``                                           12     M5     41.53 to 43.07
middle  ``set_step[1:0]``                                              2      M5     43.16 to 43.31
middle  ``set_bypass``                                                 1      M5     43.45
middle  ``load_done``                                                  1      M5     43.60
middle  ``load_ready``                                                 1      M5     43.74
middle  ``rst_n``                                                      1      M5     43.88
middle  ``scan_in[3:0]``                                               4      M5     44.03 to 44.46
middle  ``clk``                                                        1      M5     44.99
middle  ``scan_en``                                                    1      M5     45.13
middle  ``scan_out[3:0]``                                              4      M5     45.28 to 45.71
middle  ``col_credit``                                                 1      M5     45.85
middle  ``col_valid``                                                  1      M5     46.00
middle  ``col_first``                                                  1      M5     46.14
middle  ``col_last``                                                   1      M5     46.24
middle  ``col_data[39:0]``                                             40     M5     46.38 to 52.24
bank 1  ``bank1_ce``                                                   1      M5     52.38
bank 1  ``bank1_we``                                                   1      M5     52.52
bank 1  ``bank1_addr[7:0]``                                            8      M5     52.67 to 53.63
bank 1  ``bank1_rdata[127:0]`` and ``bank1_wdata[127:0]``, bit by bit  256    M5     53.77 to 92.03
======  =============================================================  =====  =====  ==============

.. end of generated tile pins

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps between the macros, M7
straps across the whole core and M8 and M9 straps on top. Over each SRAM a
macro grid of M5 and M6 straps joins its M4 supply pins to the core grid's
M7. The tiles bring their own M6 straps as supply pins, which the M7 straps
cross. The vias between M6 and M9 are spaced to the deck's cut spacing.

.. generated grid

===================  =====  ==========  ============  ==========  ===========  ======
Grid                 Layer  Width (um)  Spacing (um)  Pitch (um)  Offset (um)  Kind
===================  =====  ==========  ============  ==========  ===========  ======
top, core            M1     0.018       -             0.54        0            rails
top, core            M2     0.018       -             0.54        0            rails
top, core            M5     0.12        0.072         5.4         2.7          straps
top, core            M6     0.288       0.096         10.8        2.7          straps
top, core            M7     0.544       0.448         5.4         5.4          straps
top, core            M8     1.6         4.65          12.5        6.25         straps
top, core            M9     1.6         23.4          50.0        11.7         straps
top, over each SRAM  M5     0.12        0.072         2.16        1.08         straps
top, over each SRAM  M6     0.288       0.096         5.4         1.35         straps
tile                 M1     0.018       -             0.54        0            rails
tile                 M2     0.018       -             0.54        0            rails
tile                 M5     0.12        0.072         5.4         0.3          straps
tile                 M6     0.288       0.096         5.4         0.513        straps
===================  =====  ==========  ============  ==========  ===========  ======

.. end of generated grid

The drop analysis models the SoC's bump array above the block, with each
bump feeding the M9 strap under it. Your bumps must land on the same
straps, at least as densely, for the drop below to hold.

.. generated bumps

===========================  ======================================
Bump model                   Value
===========================  ======================================
Bump pitch per rail          50 um
Bump size                    16 um
VSS bumps against VDD bumps  25 um east and 25 um north
Feed points a bump           3, at -5, +0, +5 um along its M9 strap
M9 straps per rail           9, 50 um apart
First VDD strap              x = 12.78 um
Feed points                  108 on VDD, 108 on VSS
===========================  ======================================

.. end of generated bumps

Supply
======

The specification allows 3% static drop per rail, 0.5% of it inside the
tile and 2.5% at the top. Each level's drop is measured with ideal supplies
at its own pins, the tile's at its M6 straps and the top's at the bump
points above, so the two add. The worst point is in the level's own
coordinates. The top's drop rests on the SRAMs' estimated 3.5 mW each, and
each level is judged against its share of 0.5% or 2.5%.

.. generated drop

=============  ====  ===========  =====  =============  =====  =======  ===
Level          Rail  Static drop  mV     Worst at (um)  Share  Verdict  Run
=============  ====  ===========  =====  =============  =====  =======  ===
tile           VDD   0.34%        2.35   63.4, 57.5     0.5%   met      R23
tile           VSS   0.35%        2.45   91.5, 29.2     0.5%   met      R23
top, estimate  VDD   1.67%        11.70  356.6, 149.8   2.5%   met      R23
top, estimate  VSS   1.54%        10.80  356.7, 136.1   2.5%   met      R23
=============  ====  ===========  =====  =============  =====  =======  ===

.. end of generated drop

The power is taken at TT on the bench's workload, with activity from a
simulation without cell delays, so glitch power is left out. The top's
total counts each tile with its own run's power and each SRAM with the
estimate, so it is an estimate too.

.. generated power

=============  ======  ==========  ==========  ============  ====================  =============  ===
Level          Corner  Total (mW)  Clock (mW)  Leakage (mW)  Tiles and SRAMs (mW)  Workload (us)  Run
=============  ======  ==========  ==========  ============  ====================  =============  ===
tile           TT      9.2         2.99        0.05          none                  16.0           R23
top, estimate  TT      194.7       9.39        2.10          178.0                 16.0           R23
=============  ======  ==========  ==========  ============  ====================  =============  ===

.. end of generated power

Clocks
======

The pin table gives where ``clk`` and ``cfg_clk`` enter. ``clk`` enters on
the north edge in the channel between tile columns 1 and 2, above the
centre of the block's H-tree, and ``cfg_clk`` on the north edge at the
register port. The two clocks are asynchronous. The tree of
``clk`` drives the top's registers, the sixteen SRAMs and the eight tiles'
clock pins, and each tile adds its own tree. The tree of ``cfg_clk`` drives
only the register port's 41 registers.

.. generated clocks

=====  ===========  ======  =========  =============  =========  ===========  =========  ===
Level  Clock        Corner  Registers  Earliest (ps)  Mean (ps)  Latest (ps)  Skew (ps)  Run
=====  ===========  ======  =========  =============  =========  ===========  =========  ===
tile   ``clk``      SS      4390       180.1          193.4      206.7        26.6       R23
tile   ``clk``      TT      4390       131.3          140.1      148.6        17.2       R23
tile   ``clk``      FF      4390       104.8          111.0      117.8        13.0       R23
top    ``clk``      SS      6544       417.3          441.0      463.7        46.4       R23
top    ``clk``      FF      6544       259.3          271.6      289.6        30.2       R23
top    ``cfg_clk``  SS      41         49.8           50.4       50.9         1.1        R23
top    ``cfg_clk``  FF      41         28.9           29.6       30.1         1.2        R23
=====  ===========  ======  =========  =============  =========  ===========  =========  ===

.. end of generated clocks

The arrivals are from the clock port with the sign-off's driving cell,
``BUFx4_ASAP7_75t_R``, in front of it. At the top the table counts the
top's own registers. The tiles' registers, at their clock pin plus the
tile's insertion, lie 4.9 ps after the top's mean at SS and 3.0 ps at FF
(R23, own clock report). The
sign-off limits a register clock pin's slew to 60 ps at TT.

.. generated clock slews

=====  ====================================  ==========  =========  ===
Level  Worst register clock slew at TT (ps)  Limit (ps)  Pins over  Run
=====  ====================================  ==========  =========  ===
tile   23.013                                60          0 of 4390  R23
top    29.559                                60          0 of 6585  R23
=====  ====================================  ==========  =========  ===

.. end of generated clock slews

Your tree must deliver at each clock pin an edge no slower than that of
``BUFx4_ASAP7_75t_R`` driving the pin, as the block was timed so. The table
gives that transition and the pin's capacitance from the views, and the
registers' mean arrival from an ideal edge at the pin, which is the
insertion to balance your neighbouring registers against.

.. generated clock pins

===========  ======  ====================  ==========================  =================================  ===
Clock        Corner  Pin capacitance (fF)  Transition with BUFx4 (ps)  Registers' mean from the pin (ps)  Run
===========  ======  ====================  ==========================  =================================  ===
``clk``      SS      2.59                  19.6                        430.8                              R23
``clk``      TT      2.77                  12.9                        326.1                              R23
``clk``      FF      3.05                  9.7                         267.0                              R23
``cfg_clk``  SS      3.15                  21.3                        38.8                               R23
``cfg_clk``  TT      3.33                  14.2                        29.5                               R23
``cfg_clk``  FF      3.61                  10.6                        24.4                               R23
===========  ======  ====================  ==========================  =================================  ===

.. end of generated clock pins

The block's constraints carry 28 ps of setup and 8 ps of hold uncertainty
on both clocks, in both modes. The jitter of your clock at the pin and any
skew between your tree and the block's insertion must be taken within
these. In R23 the block has 14.6 ps of setup margin left at SS beyond them.

Port budgets
============

A budget is the delay outside the block. Each counts from the mean clock
arrival at the registers of the level that owns the port, not from the
clock pin. The constraints set the input and output delays with
``-reference_pin`` at the register whose arrival is nearest that mean at
every corner (``at_mean_arrival``). The block's insertion therefore does
not reduce a budget. A register of yours clocked at the block's mean
arrival has the whole budget for its clock-to-output and its wire.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Shift (ps)
   * - ``in_valid``, ``in_last``, ``in_data``
     - ``clk``
     - 0 to 420
     -
     - 0 to 2,000
   * - ``in_ready``
     - ``clk``
     -
     - 0 to 420
     - 0 to 2,000
   * - ``out_ready``
     - ``clk``
     - 0 to 610
     -
     - 0 to 2,000
   * - ``out_valid``, ``out_first``, ``out_last``, ``out_data``, ``out_tile``
     - ``clk``
     -
     - 0 to 610
     - 0 to 2,000
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - 0 to 2,500
     -
     - 0 to 2,000
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     -
     - 0 to 2,500
     - 0 to 2,000
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 0 to 420
     - 0 to 420
     - 0 to 2,000
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``cfg_clk``
     - 0 to 2,500
     - 0 to 2,500
     - 0 to 2,000
   * - ``scan_en``
     - ``clk``
     - held at 0
     -
     - 0 to 2,000

The first figure is the ``-min`` and the second the ``-max`` delay. The
minimum of 0 ps on an output means that it changes no sooner than the
registers' mean clock arrival, which the block's hold checks guarantee at
every corner. Every input, clocks included, is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. The stream ports go
straight into or come straight from a register. Shift mode runs both clocks
at 10 ns, with ``scan_en`` free.

Resets
======

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each enters
only the first stage of a two-flop synchronizer in its own domain, and the
wire from the pin to that stage is bounded to 941 ps with no hold check.
``rst_n`` resets the whole ``clk`` domain, through a pipeline to the tiles,
and ``cfg_rst_n`` only the ``cfg_clk`` side of the register port. The
settings survive ``cfg_rst_n``.

==============  ==============================================  ====================
Reset           Minimum length, with both clocks running        At nominal frequency
==============  ==============================================  ====================
``rst_n``       64 cycles of ``clk``, 10 of ``cfg_clk``, and    60.2 ns
                9 of ``clk`` plus 9 of ``cfg_clk``
``cfg_rst_n``   64 cycles of ``clk``, 10 of ``cfg_clk``, and    60.2 ns
                9 of ``clk`` plus 9 of ``cfg_clk``
==============  ==============================================  ====================

At nominal frequencies the 64 cycles of ``clk`` govern. The third term
governs when the ``cfg_clk`` period lies between about 6.1 and 9 ``clk``
periods.

The lengths come from the register-port crossing. A reset of either side
must outlast one full request and acknowledge round trip, so that the
crossing is idle when it ends. The outcomes of resets in mid-traffic are
given in the Hureaulite-DRE interface, section Outcomes.

Register port
=============

The port is a four-phase request and acknowledge handshake on ``cfg_clk``.
You raise ``cfg_req`` with ``cfg_addr``, ``cfg_we`` and ``cfg_wdata``
stable, the block raises ``cfg_ack`` (with ``cfg_rdata`` valid for a read),
you drop ``cfg_req`` and the block drops ``cfg_ack``. Its latency is
bounded in the Hureaulite-DRE interface, section Register port.

Inside, the request crosses to ``clk`` as a level through a two-flop
synchronizer and returns the same way. Address, write flag, write data and
read data cross as held data in registers that are loaded only while the
handshake is at rest, so they are stable whenever the other side samples
them. Each crossing path is bounded to one ``clk`` period (941 ps) without
clock latency and has no hold check. Nothing else crosses between the
clocks. The steps are listed in the Hureaulite-DRE interface, section
Register port.

Scan
====

Every functional register is a scan flop. The top's RTL joins each
``scan_in[k]`` through two chains of a tile to ``scan_out[k]``, and the
flow stitches the top's own registers into the chains by location. Both
clocks shift at 100 MHz, and ``scan_en`` is both the shift enable and the
test enable of every clock gate. Every stage inverts, because the kit's
scan flop has only an inverted output. The pin table gives the scan ports'
places.

The top has 17 chains:

.. list-table::
   :header-rows: 1
   :widths: 20 64 16

   * - Chain
     - Path
     - Flops
   * - k = 0 to 15, on ``clk``
     - ``scan_in[k]``, chain 2(k mod 2) of tile k/2, chain 2(k mod 2) + 1 of the same tile, the top's own ``clk``
       registers under that tile's column stitched by location, ``scan_out[k]``
     - 2,603 to 2,605
   * - 16, on ``cfg_clk``
     - ``scan_in[16]``, the 41 ``cfg_clk`` registers, ``scan_out[16]``
     - 41

A tile chain holds 1,096 to 1,098 flops, and each top chain also takes
a sixteenth of the top's 6,544 ``clk`` registers, 409, so that chains 0
to 15 hold 2,603 to 2,605 flops. All 17 chains shift on the top's final
netlist (R23). No chain mixes the two clocks, and none ends on a
synchronizer's first stage. In functional operation you must hold
``scan_en`` at 0.
