============================
Hureaulite-DRE specification
============================

Hureaulite-DRE removes ringing around edges in the luma of a TV display pipeline. It runs four iterations of an edge-weighted total-variation update on each stripe block of 64 x 32 pixels, which includes a 4-pixel halo, and returns the 56 x 24 center. Each pixel carries a 4-bit edge-proximity weight from the upstream edge detector. Pixels near an edge are smoothed, and a zero weight leaves texture untouched.

The block is built in ASAP7 for a 941 ps clock (1.0625 GHz) at the SS corner. It contains eight identical iteration tiles (``dre_tile``), hardened once and placed eight times, and a top level (``dre``) with sixteen SRAM banks, the feeder, the output collector and the register port. Ports, beat and word formats and the register map are given in the Hureaulite-DRE interface. Where this specification and the Hureaulite-DRE requirements differ, the requirements stand.

All sizes come from the package ``dre_pkg``. ``BLOCK_WIDTH`` is 48, 56 or 64 (planned at 64) and ``BLOCK_HEIGHT`` is 32. Figures below are for a width of 64 unless a width is named.


Data flow
=========

Blocks and rotation
-------------------

Pixels enter on the west edge, four per beat. A block arrives in raster order as 32 x ``BLOCK_WIDTH`` / 4 beats (512 at width 64), and ``in_last`` marks its last beat. The feeder packs two beats into one 128-bit word of eight pixels, converts each luma to a 12-bit iterate (luma x 4) and writes the word into bank 0 of the target tile. Well-formed blocks are dealt to the tiles in strict rotation, and block b since reset goes to tile b mod 8.

``BLOCK_WIDTH`` must be a multiple of 8, because a row of a block must end on a bank word and on a register-file write group. ``dre_pkg`` rejects any width other than 48, 56 or 64 at elaboration.

Banks and ping-pong
-------------------

Each tile owns two banks (``fakeram_256x128``), and a block is always loaded into bank 0. The four iterations then alternate between the banks:

=========  =======  =========================  ==============
Iteration  Reads    Writes                     Rows computed
=========  =======  =========================  ==============
1          bank 0   bank 1                     1 to 30
2          bank 1   bank 0                     2 to 29
3          bank 0   bank 1                     3 to 28
4          bank 1   collector (center only)    4 to 27
=========  =======  =========================  ==============

Because the valid region shrinks by one pixel per iteration, iteration k computes and writes only rows k to 31 - k. Rows that an iteration skips are never read again. Each iteration computes all columns, and a difference that reaches past the left or right edge of the block is taken as zero.

The tile does not touch bank 0 after iteration 3 and raises ``load_ready`` at the start of iteration 4. The feeder then writes the next block into bank 0 while iteration 4 runs. A load takes at least 512 cycles and iteration 4 about 808 (24 rows of 32 cycles plus fill and drain). At the full input rate the next block is therefore in place when iteration 4 ends. The feeder pulses ``load_done`` once the last word has reached the SRAM. The tile then marks the block pending and starts its iteration 1 as soon as it is idle.

Tile schedule
-------------

A tile processes two pixels per clock over full rows, 32 cycles a row. It holds a window of three rows in a standard-cell register file with one 8-pixel write port and three read ports. To process row r, the lanes read u(r, c-1 .. c+2) on the 4-pixel port and u(r-1, c .. c+1) and u(r+1, c .. c+1) on the two 2-pixel ports. The row slots rotate. Row r+2 is read ahead from the bank and written into the slot of row r-1, one 8-pixel group behind the read of row r-1, which is why three rows are enough and no read waits for a write.

Results of iteration k are computed only from the values of iteration k-1 (a Jacobi update). Iteration 4 crops rows 4 to 27 and columns 4 to ``BLOCK_WIDTH`` - 5, rounds each iterate to a 10-bit pixel and packs four pixels into an output beat.

Output collector and credits
----------------------------

The tile sends its output beats on ``col_*``. Both ends of that interface are registered and the buses are pipelined along the spine. A ready signal would arrive too late to stop the beats already on their way, and the interface uses credits instead. The collector holds an 8-beat FIFO per tile. The tile starts with 8 credits, spends one for each beat it sends and gets one back on ``col_credit`` for each beat that the collector drains from its FIFO. A tile cannot send more beats than its FIFO can hold. A stalled output therefore stalls the tiles, and no beat is lost or repeated.

The collector merges the FIFOs round robin into one output register stage with a skid buffer, and ``out_ready`` enters only a flip-flop. Beats of different tiles interleave on the output. Each beat carries its tile number on ``out_tile``, and ``out_first`` and ``out_last`` mark the first and last beat of a block. You reassemble the blocks by tile from these. Within a block the beats are in raster order.

At most two tiles are in iteration 4 at once, because iteration 4 takes about 808 cycles and blocks start 512 cycles apart. Each of them produces 336 beats in about 808 cycles (0.42 beats per cycle), and the collector drains one beat per cycle.

Block count
-----------

From release 1.1 the register ``BLOCKS`` counts the blocks delivered, one for each transfer of a beat with ``out_last`` on ``out_*``. The count is kept in ``dre_block_count`` in two stages:

1. A flip-flop registers ``out_valid`` AND ``out_ready`` AND ``out_last`` beside the collector's output flops. ``out_ready`` leaves 303 ps inside the block and already selects between two flopped beats at each of those flops, so the count loads it with one gate input more and no 16-bit enable.
2. In the next cycle that pulse increments the 16-bit count. The count's next state, as synthesised, is a ripple chain that takes the pulse at its first gate, so the pulse's wire and the chain share one cycle. Beside the register block in the north-west corner, about 430 um from the collector, the two missed setup by 48 ps at SS on placement estimates, in a trial of the layout change on run R15's database. The count therefore stands in the spine's channel between ``u_sram_9`` and ``u_sram_2`` (x about 125 um, y about 125 um): the pulse crosses about 320 um to it, and the sixteen count bits the remaining 215 um to the read multiplexer, whose logic is four gates deep. Both wires are buffered.

A read therefore sees a last beat two ``clk`` edges after its transfer. The rule at the ports is given in the Hureaulite-DRE interface, section Delivered blocks. The count is reset by ``rst_n`` through the register block's reset stage (``rst_regs_n``), tapped at the nearest buffer of its tree. The pulse flop has no reset, because the collector, on a leaf of the same stage, holds ``out_valid`` at 0 from the first edge of a reset, and the pulse is 0 again before the count leaves reset. The 17 flops are ordinary top ``clk`` flops and are scanned like every other.

Settings
--------

Threshold, step select and bypass are written through the register port into registers of the ``clk`` domain. The values that apply to a block are those in the registers in the cycle that the block's first beat is accepted at ``in_*``. The feeder latches them then and delivers them on ``set_*`` together with that tile's ``load_done`` pulse. The tile stores them with the pending block (it can still be running iteration 4 of the previous block) and uses them for all four iterations (DR-12). After a block is dropped as malformed, the settings are latched again at the first beat of the block that refills the bank.

The settings are tied to the input order on purpose. A tile that sampled them at the start of iteration 1 would, under a stalled output, start a block long after the block was accepted. A write made in between would then apply to blocks that had entered before it. The outcome at the ports is given in the Hureaulite-DRE interface, section Outcomes.


Iteration arithmetic
====================

Number formats
--------------

==========================  ==========================  =============================
Quantity                    Format                      Range
==========================  ==========================  =============================
Luma (input and output)     10 bit unsigned             0 to 1023
Weight w                    4 bit unsigned              0 to 15
Iterate u                   12 bit unsigned, 2 frac.    0 to 4095 (0 to 1023.75)
Threshold T                 12 bit unsigned, u units    0 to 4095
Differences dx, dy          13 bit signed               -4095 to 4095
Divergence d                15 bit signed               -16,380 to 16,380
Step product p = d x s      21 bit signed               -966,420 to 966,420
Weighted product q = p x w  25 bit signed               -14,496,300 to 14,496,300
Update delta                13 bit signed               -3,539 to 3,539
Sum u + delta               14 bit signed               -3,539 to 7,634
==========================  ==========================  =============================

The widths follow from the extremes. A difference of two iterates lies within 4095 and stays there after clamping. The divergence adds four clamped differences, at most 4 x 4095 = 16,380. The step product is at most 16,380 x 59 = 966,420, below 2^20, and the weighted product at most 966,420 x 15 = 14,496,300, below 2^24.

Update
------

On load, u = luma x 4. For iteration k = 1 to 4, each row r from k to 31 - k and each column c from 0 to ``BLOCK_WIDTH`` - 1, with u the iterate left by iteration k - 1:

1. dx(r, c) = clamp(u(r, c+1) - u(r, c), -T, T) and dy(r, c) = clamp(u(r+1, c) - u(r, c), -T, T). The differences dx(r, ``BLOCK_WIDTH`` - 1) and dx(r, -1) are zero. The row range keeps r - 1 and r + 1 inside the block, and dy never reaches past it.
2. d = dx(r, c) - dx(r, c-1) + dy(r, c) - dy(r-1, c).
3. p = d x s, where s is the step constant picked by the step select.
4. q = p x w and delta = floor((q + 2048) / 4096), an arithmetic right shift by 12 after adding 2048.
5. u'(r, c) = u(r, c) + delta, saturated to 0 to 4095. The weight is carried unchanged.

The division by 4096 takes out 256 for the step and 16 for the weight. Adding 2048 rounds half up, for negative q too (q = -2048 gives 0 and q = -2049 gives -1). Bypass forces every weight of the block to zero, so the iterate keeps its loaded value and the output equals the input luma.

An output pixel is min(1023, (u + 2) >> 2), rounded half up and saturated. For example u = 4094 rounds to 1024 and is saturated to 1023.

Step constants
--------------

===========  ========  ===========
Step select  s         s / 256
===========  ========  ===========
0            59        0.230
1            45        0.176
2            29        0.113
3            13        0.051
===========  ========  ===========

Each constant is built as a shift-and-add network, and the RTL uses no multiply operator on it. All four constants are below 64, because the explicit update with a four-neighbour divergence is stable only for a step below 1/4 (64 / 256). With a weight of at most 15/16, the largest effective step is 59 x 15 / 4096 = 0.216.


Units
=====

Tile units
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``dre_window_rf``
     - Three-row window of 3 x ``BLOCK_WIDTH`` iterates in flip-flops. One 8-pixel write port and read ports of 4, 2 and 2 pixels. Each write group of 8 pixels in one row slot (96 flops) has its own clock gate, 24 groups at width 64.
   * - ``dre_lane`` (two)
     - Differences, clamps, divergence, step and weight products, rounding and saturation for one pixel per clock, pipelined.
   * - ``dre_step_mult``
     - The four step constants as shift-and-add networks.
   * - ``dre_tile_seq``
     - Iteration, row and column counters, read-ahead of bank words, write-back, the load handshake and the settings of the running and pending blocks.
   * - ``dre_bank_port``
     - Request registers of both banks and their read-data capture registers.
   * - ``dre_out_pack``
     - Center crop, packing of two pixels a clock into 4-pixel beats and a small FIFO ahead of ``col_*``.
   * - ``dre_clock_gate``
     - Wrapper around ``ICGx1_ASAP7_75t_R``, with its test enable on ``scan_en``.

The register-file read takes one cycle from the address register to the capture register and is the planned critical path. The read selects are registered one-hot and replicated per column group, so that the cycle holds only the AND-OR tree and its wires, with no decoder or high-fanout select net. The capture registers sit at the edge of the register file next to the lanes.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``dre_feeder``
     - Input registers, packing of two beats into a word, beat count and re-alignment, rotation over the tiles, settings latch and the word bus along the spine.
   * - ``dre_bank_front`` (16)
     - Request register next to each SRAM. The front of each bank 0 also holds the multiplexer between the feeder and the tile.
   * - ``dre_sram_256x128``
     - Wrapper around ``fakeram_256x128``.
   * - ``dre_collector``
     - An 8-beat FIFO per tile, round-robin merge, credit return and the output register stage with its skid buffer.
   * - ``dre_cfg_port``
     - The request/acknowledge port in the ``cfg_clk`` domain.
   * - ``dre_cfg_regs``
     - Settings, status and error count in the ``clk`` domain.
   * - ``dre_block_count``
     - Transfer register and count of delivered blocks for ``BLOCKS``.
   * - ``dre_sync``, ``dre_reset_sync``
     - Two-flop synchronizer wrappers for signals and for resets.

The simulation model of ``fakeram_256x128`` that comes with the platform ORs each write into the old word and starts at X. The project writes its own model of the macro, which overwrites the word, and names it as the macro's model in all simulations. The platform's model is never compiled. Read data is synchronous and holds its value while ``ce_in`` is 0.


Floorplan
=========

Tile floorplan
--------------

The tile is a 2:3 rectangle of about 96 x 64 um with its long edge horizontal, sized for 52% utilization at the first placement. All signal pins are on the south edge (in tile coordinates), which faces the SRAM spine in the top level. From west to east the pins are ordered in three groups:

1. ``bank0_*`` on the west half, above the tile's bank 0 SRAM.
2. ``col_*``, ``load_*``, ``set_*``, ``scan_*``, ``clk`` and ``rst_n`` in a band at the middle.
3. ``bank1_*`` on the east half, above the tile's bank 1 SRAM.

The register file is placed as one fenced region in the middle of the tile. The two lanes sit in the space between it and the pin edge, and the sequencer and the port registers run along the pin edge. The flow reports the fence's bounding box and the worst register-file read slack at each corner.

Top floorplan
-------------

The top is a rectangle of about 465 x 235 um. A horizontal spine of the sixteen SRAMs (16.72 x 84 um, pins on one long side on M4) runs through its middle. Tiles 0 to 3 sit north of the spine in orientation R0 and tiles 4 to 7 south of it in MX, so that every pin edge faces the spine.

Each tile column holds four upright SRAMs in two facing pairs. In each pair the western macro is mirrored (MY), and both pin sides face a channel of about 12 um between them. The front-end registers and the hold buffers of the SRAM inputs are placed in that channel. The western pair holds bank 0 of the north and the south tile of the column, and the eastern pair holds their bank 1, which puts each bank under the half of the tile edge that carries its pins. A pair is 2 x 16.72 + 12 = 45.4 um wide, and two pairs (90.9 um) fit under the 96 um tile. Channels between tile columns are at most 12 um.

The feeder is placed at the west end of the spine by the input pins, and the collector at the east end by the output pins. The collector's output and skid flops are held beside the ``out_ready`` pin during placement, because ``out_ready`` selects between two flopped beats at each of them late in the cycle. The register port sits in the north-west corner under its pins.

As built, the top is 453.5 x 231.4 um. The channels between tile columns and between the pin sides of each SRAM pair are 11.9 and 12.0 um.

==========================================  ==========================================
Top pins                                    Edge
==========================================  ==========================================
``in_*`` (at the spine)                     west
``out_*`` (at the spine)                    east
``clk``                                     north, in the channel between tile columns 1 and 2
``cfg_*``                                   north (west part)
``scan_in[0]`` to ``scan_in[7]``            north, in the channels and the east end zone
``rst_n``, ``scan_en``, other ``scan_*``    south, in the channels and the end zones
==========================================  ==========================================

``clk`` enters above the centre of the clock tree, so that every tile column is the same distance from it (see Clock trees). The scan inputs of the chains that start in the north tiles are on the north edge, next to those tiles.

Routing layers
--------------

The tile routes on M1 to M6. At the top, signals route up to M7. Top signals cross the SRAMs on M5 to M7, because the SRAMs block M1 to M4, and they cross the tiles on M7. The word bus and the collector buses run along the spine on M6, with pipeline registers in the channels.

Power grid
----------

The tile grid has M1 and M2 rails and M5 and M6 straps on a 5.4 um pitch, and the M6 straps are its supply pins. The top grid has M1 and M2 rails and straps on every layer from M5 up:

=====  ===============  ==========  ===============================
Layer  Width (um)       Pitch (um)  Where
=====  ===============  ==========  ===============================
M5     0.12             5.4         standard-cell areas
M6     0.288            10.8        standard-cell areas
M7     0.544            5.4         whole core
M8     1.6              12.5        whole core
M9     1.6              50          whole core, under the bumps
=====  ===============  ==========  ===============================

The pitch is that of one rail, and the other rail's strap lies beside it. M7 straps over the tiles connect down to their M6 pins, and M5 and M6 straps over the SRAMs (2.16 and 5.4 um) connect down to their M4 pins. The M5 pitch gives every 12 um channel between SRAMs two straps of each rail, and the M8 pitch spreads the current of the busy channels to more M9 straps. The core grid keeps 0.54 um clear of each tile. With the rows cut 1.08 um from the tile, the M5 straps then reach the last rail beside it, which a wider keep-out left fed only from the channels between tile columns.

The supply is modelled as the SoC's bump array above the block, with VDD and VSS bumps of 16 um on a 50 um pitch per rail, the VSS array offset by half a pitch in both directions. Each bump feeds the M9 strap under it at three points. Each SRAM is taken as 3.5 mW. The drops of the two levels add, and the specification's limit of 3% static IR drop per rail is therefore split into 0.5% inside the tile and 2.5% at the top.


Clocking
========

============  =====================================  ================
Clock         Functional mode                        Shift mode
============  =====================================  ================
``clk``       941 ps (1.0625 GHz)                    10 ns (100 MHz)
``cfg_clk``   5 ns (200 MHz), asynchronous to clk    10 ns (100 MHz)
============  =====================================  ================

Timing is closed at SS (0.63 V, 100 C) with 5% OCV, 28 ps setup and 8 ps hold uncertainty, and hold is closed at FF too. Because the SRAM has only a typical timing view, its instances carry a 10% derate, and figures that rest on it are estimates. Cells are LVT, with SLVT on critical paths only, within the specification's limit of 28% SLVT cells.

The two clocks are asynchronous. A signal crosses them only through ``dre_sync`` or as data held stable by the register-port handshake. Each crossing path is constrained with ``set_max_delay -ignore_clock_latency`` of one ``clk`` period and ``set_false_path -hold``.

Clock trees
-----------

The tile tree is built with M5 and M6 wires, for a target of 200 ps insertion and 30 ps skew.

The top tree drives the eight tile clock pins, the sixteen SRAMs and the top registers. It is balanced so that the registers inside the tiles (using the tile insertion from the tile's timing view) and the top registers see the same mean arrival. The SRAM clock pins are taken off that balance and hung about 60 ps ahead of their front-end registers (DR-7). Each SRAM input needs 50 ps of hold against about 30 ps from clock to output of the front-end register at FF. The early clock gives that margin out of the register-to-SRAM cycle, which has about 500 ps of setup slack, in place of thousands of hold buffers. The SRAM-to-tile cycle gains the same 60 ps.

The tree is an H-tree with fixed buffers. Its trunk runs from ``clk`` on the north edge down the middle channel to the centre of the spine, from there north and south into the strips between the spine and the tiles, and then west and east along the strips to eight leaves. Each leaf sits beside one tile's clock pin, every leaf is the same wire length (about 205 um) from the centre, and buffers stand at most 60 um apart. The trunk is routed with twice the spacing.

Each leaf drives, through chains of delay buffers:

- its tile's clock pin, through a fixed chain of three;
- a region of top registers, those in its half of the die (north or south of the spine centre) that lie closer to its column than to any other, with the registers of the end zones beyond the tiles as regions of their own;
- each clock gate of its region, through a chain of the gate's own.

A region's chain is as long as is needed for its registers to see the clock when the tiles' registers do, the tile's insertion (about 170 ps at SS) after their pins. A clock gate's chain is as long as is needed for its registers to arrive with the ungated ones. The flow measures both and corrects the chains a buffer at a time. The tree builder builds one tree below each region and one below each clock gate. A leaf buffer whose farthest register lies over 20 um away is then moved to the centre of its registers, because the builder can leave a small tree's leaves at one end of their registers. Each SRAM hangs on a delay chain of its own from the leaf of its half and column, ending beside its clock pin. Its length is set from the mean arrival at the registers that drive the SRAM's inputs through the bank's logic, less 60 ps, and corrected a buffer at a time. Once the tree is built, the top's flops in each scan chain are reordered so that neighbours share a clock net, since neighbours on different branches would need hold buffers on their short scan paths.

Port budgets at both levels count from the mean clock arrival at that level's registers (the Hureaulite-DRE interface, section Port timing). The tree must therefore place the registers on port paths within 30 ps of that mean arrival.

Timing views of the tile
------------------------

The tile's timing views are written one corner per session from an SDC that sets no driving cell on ``clk`` (DR-5). With a driving cell there, ``write_timing_model`` adds about 25 ps of driver delay to every arc, and the top would balance and repair hold against a delay that does not exist. A flat timing run of the whole design confirms the balance. A view holds one clock-to-output table per arc, from the latest path, while the earliest path out of a tile can be up to 25 ps sooner at SS. The top's flow SDC therefore derates the tile's arcs early by a further 10%, so that hold repair at the top leaves that margin.


Resets
======

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous one. ``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each is sampled by a two-flop synchronizer (``dre_reset_sync``) in its own domain. The ``clk`` reset is then pipelined to the tiles, so that no net fans out to every flop.

``rst_n`` resets the whole ``clk`` domain: the tiles, the feeder, the collector, the settings, error and block count registers, and the ``clk`` side of the register-port crossing. ``cfg_rst_n`` resets only the ``cfg_clk`` side of the register port and leaves the settings alone. No port accepts a transfer while the logic behind it is in reset.

Minimum length
--------------

Each reset must be held low for at least 64 cycles of ``clk``, at least 10 cycles of ``cfg_clk``, and at least 9 cycles of ``clk`` plus 9 of ``cfg_clk``, with both clocks running. At nominal frequencies that is 60.2 ns (64 x 0.941 ns), and the ``clk`` count governs. The third term governs when the ``cfg_clk`` period lies between about 6.1 and 9 ``clk`` periods.

The length is set by the register-port crossing. A reset of either side must outlast one full request and acknowledge round trip, so that the other side has finished its half and the crossing is idle when the reset ends (DR-10). A ``dre_sync`` output follows its input within three cycles of its own clock, and the round trip synchronizes four times:

================================================  ============  ==============
Step                                              ``clk``       ``cfg_clk``
================================================  ============  ==============
Load the hold registers, raise the request                      2
Synchronize the request, perform, raise ack       5
Synchronize the ack, acknowledge, drop request                  4
Synchronize the dropped request, drop ack         4
Synchronize the dropped ack                                     3
Total                                             9 (8.5 ns)    9 (45 ns)
================================================  ============  ==============

The round trip is at most 53.5 ns, below the 60.2 ns of the minimum length. The reset synchronizers (three cycles each) and the ``clk`` reset pipeline fit in the same length.

A reset of one domain alone
---------------------------

``rst_n`` alone, in mid-traffic, drops every block in flight. ``out_valid`` falls and no further beats of those blocks appear. The settings and ``ERRORS`` return to their reset values. When the reset has ended, the feeder starts again with word 0 of tile 0 at the next accepted beat. A stream that resumes in the middle of a block is dropped up to its ``in_last`` and then realigned. A register-port request in flight is acknowledged once. If the ``clk`` side had not yet performed it, it is performed after that side leaves reset. If it had, the ``cfg_clk`` side completes the handshake.

``cfg_rst_n`` alone returns the ``cfg_clk`` side to idle and drops ``cfg_ack``. A write in flight is performed whole or not at all. The crossing's hold registers (address, write data and read data) have no reset and are reloaded only when the previous handshake has cleared. They are therefore stable whenever the ``clk`` side samples them (DR-10). The ``clk`` side finishes its half of the handshake on its own, and the ``cfg_clk`` side starts no new crossing until the previous one has returned to zero. A request that is held through the reset is served after it.

The outcomes at the ports, including accesses made during a reset and the first access after one, are given in the Hureaulite-DRE interface, section Outcomes.

Malformed blocks
----------------

The feeder counts the beats of the block it is loading. A block is loaded and announced with ``load_done`` only when ``in_last`` comes with the last counted beat. Any other block is dropped and counted in ``ERRORS``, and the bank is refilled from word 0 with the next block for the same tile (DR-11). This also realigns the feeder after ``rst_n`` in mid-block. The cases are listed in the Hureaulite-DRE interface, section Outcomes.


Scan and clock gating
=====================

Every functional flip-flop is scanned. The flow swaps the flops for ``SDFHx*`` scan flops and stitches the chains by location, because the stock DFT commands do not serve ASAP7. The tile's RTL has the scan ports, but leaves ``scan_in`` unread and ties ``scan_out`` to 0. The top's RTL connects the tiles' chains, so that a tile's scan pins are driven alike in the RTL and in the layout.

Each tile has four chains of 1,096 to 1,098 flops. The top has 17 chains. Chain k (0 to 15) runs from ``scan_in[k]`` into chain 2(k mod 2) of tile k/2, from that chain's ``scan_out`` into chain 2(k mod 2) + 1 of the same tile, and from there through a strip of top ``clk`` flops under that tile's column, about 408 of them, to ``scan_out[k]``. The strip is stitched by location at placement and reordered by clock net once the tree is built (see Clock trees). Chain 16 holds the 41 ``cfg_clk`` flops alone, so that no chain mixes the two clocks. Every stage inverts, because ``SDFH`` has only ``QN``, and no chain ends on a synchronizer's first stage. Each ``scan_out`` port is driven by a buffer of its own, placed beside the pin when the chains are reordered.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``dre_clock_gate``, with the test enable (``SE``) on ``scan_en``. OpenSTA passes no clock through an ICG whose test enable is held at 1. ``scan_en`` is therefore left free in the flow's SDC and in the shift sign-off mode (DR-6, DR-9), so that every scan flop, the register file included, is clocked and its scan path is timed and repaired for hold. Only the functional sign-off mode sets ``scan_en`` to 0 by case analysis. The top's flow SDC gives ``scan_en`` the shift mode's 10 ns into ``clk``, because it is held at 0 in functional operation and changes only while the chains shift at 100 MHz, which the shift mode times.


Sizing
======

Derivation
----------

The register file holds 3 rows x 64 iterates x 12 bits = 2,304 flops. The bank request registers (2 x 138 bits) and read capture registers (2 x 128 bits) add 532. With the lanes' pipelines, the sequencer, the settings and the output FIFO, the tile plan is about 3,700 flops (DR-8), or four chains of about 925.

The tile plan is about 24,000 cells, of which 3,700 are scan flops at 0.36 um2 (1,332 um2) and about 20,000 are other cells at about 0.09 um2 (1,800 um2). At 52% utilization the 3,132 um2 of cells need about 6,000 um2, and a 2:3 rectangle of that area is about 96 x 64 um (6,144 um2).

The top width is four 96 um tile columns with three 12 um channels between them (420 um), plus about 45 um for the feeder at the west end and the collector at the east end, 465 um. The height is a north tile, the upright SRAMs and a south tile, 64 + 84 + 64 = 212 um, plus margins for the pin edges, 235 um.

A tile takes 32 cycles a row over 30 + 28 + 26 + 24 = 108 rows, 3,456 cycles, plus about 40 cycles of fill and drain per iteration, about 3,620 cycles against the specification's limit of 4,300. One rotation of eight blocks takes 8 x 512 = 4,096 input beats and yields 8 x 56 x 24 = 10,752 output pixels, 2.63 pixels per clock against the specification's target of 2.5. The input stream is the bottleneck by design, since a tile needs fewer cycles per block than a rotation lasts. Even a tile at the 4,300-cycle limit gives 10,752 / 4,300 = 2.50 pixels per clock. At width 48 a rotation is 3,072 beats for 7,680 pixels, 2.5 exactly, with no room for gaps in the input.

The credit loop (tile register, spine pipeline, collector FIFO, credit register, back to the tile) is about five cycles. The tile sends at most one beat every two cycles. Three credits therefore keep it at full rate, and eight cover a round trip of up to 16 cycles.

A bank read takes three cycles from the tile's address register to its data register (tile address register, front-end register, SRAM, tile capture register) against a bound of five. One more register on either side can be added if a wire needs it.

Summary
-------

===============================  ==================  ====================  ========================
Figure                           Plan                As built (R16)        Limit, target or need
===============================  ==================  ====================  ========================
Register-file flops              2,304               2,304
Tile flops                       about 3,700         4,390
Tile cells                       about 24,000        20,821
Tile outline                     96 x 64 um at 52%   93.15 x 62.10 um      2:3 rectangle
Top cells of its own             not planned         21,347
Top outline                      465 x 235 um        453.49 x 231.39 um
Tile cycles per block            about 3,620         3,629                 at most 4,300
Output pixels per clock          2.63 (2.5 at 48)    2.625                 at least 2.5
Credits per tile                 8                   8                     3 for a 5-cycle loop
Bank read                        3 cycles            3 cycles              at most 5 cycles
Placed cells, whole block        about 204,000       187,915               nearest 204,000
===============================  ==================  ====================  ========================

Block width
-----------

The estimate of 204,000 cells counts cells as placed, with hold buffers, the clock tree and repair included (DR-7). ``BLOCK_WIDTH`` is set after the first synthesis and the first placement to 48, 56 or 64, whichever brings the placed total of eight tiles and the top nearest 204,000. At 48 a bank holds 192 words and the register file 1,728 flops, and at 56 they are 224 words and 2,016 flops.

``BLOCK_WIDTH`` is 64, the top of its range. The first placement gave 130,787 cells at 48, 137,595 at 56 and 145,715 at 64 (R02), so no width reaches 204,000, and the plan's cell estimate was high. As built (run R16, release 1.0.1), a tile holds 20,821 cells, 4,390 of them flops, on a 93.15 x 62.10 um outline, so the planned 96 x 64 um tile was not needed. The top holds 21,347 cells of its own, among them 2,133 hold buffers and 2,102 clock tree cells, on a 453.49 x 231.39 um outline. The placed total of eight tiles and the top is 187,915 cells, without tap and end-cap cells.

The measured figures (cell counts, flops per unit, tile cycles, output rate, timing, IR drop) are in the run records, ``runs/`` in this repository.
