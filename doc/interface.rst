========================
Hureaulite-DRE interface
========================

Hureaulite-DRE takes stripe blocks as a stream of 4-pixel beats on its west edge and returns the deringed center of each block as a stream of 4-pixel beats on its east edge. You set it up through a register port on its north edge, which runs on its own clock. Inside, eight tiles connect to the top through their bank, load, settings and collector ports. The design behind these ports is described in the Hureaulite-DRE specification.

Sizes depend on ``BLOCK_WIDTH`` in the package ``dre_pkg``:

=======================  =========  =========  =========
Size                     Width 48   Width 56   Width 64
=======================  =========  =========  =========
``BEATS_PER_BLOCK``      384        448        512
``BANK_WORDS``           192        224        256
``OUT_BEATS_PER_BLOCK``  240        288        336
``GEOMETRY`` read value  0x2030     0x2038     0x2040
=======================  =========  =========  =========


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 16 43

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - 941 ps period
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - none
     - Core reset, active low, synchronized in the ``clk`` domain
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - 420 ps input delay
     - Input beat valid
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - 420 ps input delay
     - Last beat of a block
   * - ``in_data``
     - in
     - 56
     - ``clk``
     - 420 ps input delay
     - Four input pixels
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - 420 ps output delay
     - The feeder accepts the beat
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - 610 ps output delay
     - Output beat valid
   * - ``out_first``
     - out
     - 1
     - ``clk``
     - 610 ps output delay
     - First beat of a block
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - 610 ps output delay
     - Last beat of a block
   * - ``out_data``
     - out
     - 40
     - ``clk``
     - 610 ps output delay
     - Four output pixels
   * - ``out_tile``
     - out
     - 3
     - ``clk``
     - 610 ps output delay
     - Tile that computed the beat
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - 610 ps input delay
     - The consumer accepts the beat
   * - ``cfg_clk``
     - in
     - 1
     - 
     - 5 ns period
     - Register-port clock, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - none
     - Register-port reset, active low, synchronized in the ``cfg_clk`` domain
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - 2.5 ns input delay
     - Request
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - 2.5 ns input delay
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 4
     - ``cfg_clk``
     - 2.5 ns input delay
     - Register address
   * - ``cfg_wdata``
     - in
     - 16
     - ``cfg_clk``
     - 2.5 ns input delay
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - 2.5 ns output delay
     - Acknowledge
   * - ``cfg_rdata``
     - out
     - 16
     - ``cfg_clk``
     - 2.5 ns output delay
     - Read data, valid while ``cfg_ack`` is 1, 0 for a write
   * - ``scan_en``
     - in
     - 1
     - 
     - shift mode
     - Scan shift enable and test enable of every clock gate, 0 in functional mode
   * - ``scan_in``
     - in
     - 17
     - shift
     - shift mode
     - Scan chain inputs. In the RTL, 0 to 15 drive the tiles' chains and 16 is unread
   * - ``scan_out``
     - out
     - 17
     - shift
     - shift mode
     - Scan chain outputs. In the RTL, 0 to 15 follow the tiles' chains and 16 is 0; the flow adds the top's flops

Port timing
-----------

A budget is the delay outside the block. It counts from the mean clock arrival at the registers of the level that owns the port, not from the clock pin, and clock insertion therefore does not reduce it. Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and every output drives 5 fF. Shift mode runs both clocks at 10 ns.

``in_valid``, ``in_last``, ``in_data`` and ``out_ready`` go straight into flip-flops, and ``in_ready`` and the ``out_*`` outputs come straight from flip-flops. After the 28 ps setup uncertainty, an input stream port leaves 493 ps inside the block and an output stream port 303 ps.


Tile ports
==========

All tile signal pins are on the tile's south edge. Each tile output comes straight from a flip-flop and every tile input goes straight into one, except ``scan_en`` (clock-gate test enables and scan multiplexers) and ``scan_in``. Inputs have 450 ps outside the tile and outputs 600 ps, counted from the mean clock arrival at the tile's registers. All tile ports except the scan ports are timed on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 14 50

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - 941 ps period
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - 450 ps input
     - Synchronous reset, active low, from the top's reset pipeline
   * - ``set_thresh``
     - in
     - 12
     - 450 ps input
     - Threshold of the block announced by ``load_done``
   * - ``set_step``
     - in
     - 2
     - 450 ps input
     - Step select of that block
   * - ``set_bypass``
     - in
     - 1
     - 450 ps input
     - Bypass of that block
   * - ``load_ready``
     - out
     - 1
     - 600 ps output
     - Bank 0 belongs to the feeder, and the tile does not touch it
   * - ``load_done``
     - in
     - 1
     - 450 ps input
     - One-cycle pulse when a block is in bank 0
   * - ``bank0_ce``
     - out
     - 1
     - 600 ps output
     - Bank 0 request enable, registered
   * - ``bank0_we``
     - out
     - 1
     - 600 ps output
     - Bank 0 write enable, registered
   * - ``bank0_addr``
     - out
     - 8
     - 600 ps output
     - Bank 0 word address, registered
   * - ``bank0_wdata``
     - out
     - 128
     - 600 ps output
     - Bank 0 write word, registered
   * - ``bank0_rdata``
     - in
     - 128
     - 450 ps input
     - Bank 0 read word from the SRAM
   * - ``bank1_ce``, ``bank1_we``, ``bank1_addr``, ``bank1_wdata``, ``bank1_rdata``
     - 
     - 
     - 
     - The same for bank 1
   * - ``col_valid``
     - out
     - 1
     - 600 ps output
     - Output beat valid, sent only with a credit in hand
   * - ``col_first``
     - out
     - 1
     - 600 ps output
     - First beat of a block
   * - ``col_last``
     - out
     - 1
     - 600 ps output
     - Last beat of a block
   * - ``col_data``
     - out
     - 40
     - 600 ps output
     - Four output pixels
   * - ``col_credit``
     - in
     - 1
     - 450 ps input
     - One pulse for each beat that the collector drained
   * - ``scan_en``
     - in
     - 1
     - shift mode
     - Scan shift enable and test enable of every clock gate
   * - ``scan_in``
     - in
     - 4
     - shift mode
     - Scan chain inputs (unread in the RTL)
   * - ``scan_out``
     - out
     - 4
     - shift mode
     - Scan chain outputs (0 in the RTL)


Formats
=======

Input beat
----------

``in_data`` holds four pixels, and pixel 0 is the leftmost. A block is 32 rows of ``BLOCK_WIDTH`` pixels in raster order.

=========  ==================
Bits       Field
=========  ==================
[9:0]      luma of pixel 0
[13:10]    weight of pixel 0
[23:14]    luma of pixel 1
[27:24]    weight of pixel 1
[37:28]    luma of pixel 2
[41:38]    weight of pixel 2
[51:42]    luma of pixel 3
[55:52]    weight of pixel 3
=========  ==================

Bank word
---------

A bank word holds eight pixels of 16 bits, each a 12-bit iterate with the weight above it. On load the iterate is luma x 4. Beat 2k gives pixels 0 to 3 of word k and beat 2k+1 pixels 4 to 7. The word address of a pixel is row x (``BLOCK_WIDTH`` / 8) + column / 8.

=======  ============  ============
Pixel    Iterate       Weight
=======  ============  ============
0        [11:0]        [15:12]
1        [27:16]       [31:28]
2        [43:32]       [47:44]
3        [59:48]       [63:60]
4        [75:64]       [79:76]
5        [91:80]       [95:92]
6        [107:96]      [111:108]
7        [123:112]     [127:124]
=======  ============  ============

Output beat
-----------

``out_data`` and ``col_data`` hold four 10-bit pixels, and pixel 0 is the leftmost. Pixel i sits in bits [10i+9:10i] (bits [9:0], [19:10], [29:20] and [39:30]). A block sends rows 4 to 27 and columns 4 to ``BLOCK_WIDTH`` - 5 in raster order, ``OUT_BEATS_PER_BLOCK`` beats. The first beat has ``out_first`` (``col_first``) set and the last has ``out_last`` (``col_last``) set. Each pixel is min(1023, (u + 2) >> 2) of its final iterate u.


Streams
=======

A beat is transferred on a rising edge of ``clk`` at which valid and ready are both 1. Only the values at a transfer edge count, so you may change or withdraw a beat that has not been transferred. The block holds ``out_valid`` and the other ``out_*`` outputs stable from the cycle ``out_valid`` rises until the beat is transferred. The only exception is ``rst_n``, which drops ``out_valid``.

The feeder raises ``in_ready`` only when bank 0 of the tile that it is loading is free (``load_ready``), or while it discards the rest of a malformed block. While that tile is free, the feeder takes every beat of its block, the last one included, within one ``clk`` cycle of its being offered, and it raises ``in_ready`` within 6 cycles of the tile's ``load_ready`` rising. Blocks go to the tiles in rotation (well-formed block b since reset to tile b mod 8). On the output, beats of different tiles interleave in an order that is free. Within a block the beats come in raster order, and the blocks of one tile come out in the order they were accepted. With ``out_ready`` at 1, its tile idle and no other tile sending, the last output beat of a block is transferred at most 4,310 ``clk`` cycles after its last input beat. That is the tile's bound of 4,300 cycles a block, up to 6 cycles in the feeder and 4 in the collector.


Register map
============

Data is 16 bits. Bits that a register does not use read 0, and writes to them are ignored. Reads have no side effects. A read is performed at the rising ``clk`` edge that loads the read-data hold register (step 3 of the crossing), and it returns the values that the registers held just before that edge. All registers are in the ``clk`` domain and are reset by ``rst_n`` only. ``BLOCKS`` is present from release 1.1 on.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 50 20

   * - Address
     - Name
     - Access
     - Bits
     - Reset value
   * - 0x0
     - ``THRESHOLD``
     - rw
     - [11:0] threshold T in iterate units (luma x 4)
     - 0x0020
   * - 0x1
     - ``STEP``
     - rw
     - [1:0] step select, 0 to 3 for s = 59, 45, 29, 13 (s / 256)
     - 0x0000
   * - 0x2
     - ``BYPASS``
     - rw
     - [0] bypass, the output equals the input luma
     - 0x0000
   * - 0x3
     - ``STATUS``
     - ro
     - [7:0] ``load_ready`` of tiles 7 to 0 (bank 0 free), [8] feeder discarding. A tile's bit reads 0 from the 13th ``clk`` edge after the last beat of its block is accepted, and is 1 again by the cycle in which that block's first output beat is offered.
     - 0x00FF when idle after reset
   * - 0x4
     - ``ERRORS``
     - rw
     - [15:0] count of dropped (malformed) blocks, saturating at 0xFFFF. Any write clears it, whatever the data.
     - 0x0000
   * - 0x5
     - ``GEOMETRY``
     - ro
     - [7:0] ``BLOCK_WIDTH``, [15:8] ``BLOCK_HEIGHT`` (32)
     - constant
   * - 0x6
     - ``BLOCKS``
     - ro
     - [15:0] count of blocks whose last output beat has been transferred on ``out_*`` since ``rst_n``, wrapping from 0xFFFF to 0
     - 0x0000
   * - 0xF
     - ``ID``
     - ro
     - [15:0] 0xD4E1
     - constant
   * - other
     - 
     - 
     - Reads 0, writes are ignored
     - 


Register port
=============

Handshake
---------

The port is a four-phase handshake on ``cfg_clk``:

1. You raise ``cfg_req`` with ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` stable.
2. The block raises ``cfg_ack``. For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is 1. For a write it reads 0.
3. You drop ``cfg_req``.
4. The block drops ``cfg_ack``.

You must keep ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` stable while ``cfg_req`` is 1, and you may raise the next request once ``cfg_ack`` is 0. All addresses are acknowledged, mapped or not. At nominal frequencies ``cfg_ack`` rises at most six ``cfg_clk`` cycles after ``cfg_req``, and at most eight for a request raised in the first cycle after ``cfg_rst_n`` rises. ``cfg_ack`` never rises for a request that you have dropped, so you must hold each request until its ``cfg_ack``, except across a ``cfg_rst_n``.

Crossing
--------

The request crosses to ``clk`` on a level signal (xreq) and returns on another (xack). Each goes through a two-flop ``dre_sync`` in the receiving domain. The address, write flag, write data and read data cross as held data in hold registers that have no reset. A hold register is loaded only when the previous handshake has fully cleared, so it is stable whenever the other side samples it.

.. list-table::
   :header-rows: 1
   :widths: 6 12 36 46

   * - Step
     - Domain
     - Condition
     - Action
   * - 1
     - ``cfg_clk``
     - Idle, ``cfg_req`` 1, ``cfg_ack`` 0, synchronized xack 0
     - Load the hold registers from ``cfg_addr``, ``cfg_we`` and ``cfg_wdata``
   * - 2
     - ``cfg_clk``
     - Next cycle
     - Raise xreq
   * - 3
     - ``clk``
     - Synchronized xreq rises (2 to 3 cycles later) and the ``clk`` side is out of reset
     - Perform the access once: write the register, or load the read-data hold register
   * - 4
     - ``clk``
     - Next cycle
     - Raise xack and keep it high until synchronized xreq is 0
   * - 5
     - ``cfg_clk``
     - Synchronized xack is 1
     - Drop xreq. If ``cfg_req`` has stayed 1 since step 1, load ``cfg_rdata`` from the read-data hold register (0 for a write) and raise ``cfg_ack``
   * - 6
     - ``cfg_clk``
     - ``cfg_req`` is 0
     - Drop ``cfg_ack``
   * - 7
     - ``clk``
     - Synchronized xreq is 0
     - Drop xack
   * - 8
     - ``cfg_clk``
     - Synchronized xack is 0
     - Return to idle, ready for step 1

xreq is reset by ``cfg_rst_n`` and xack by ``rst_n``. Each path between the domains is constrained with ``set_max_delay -ignore_clock_latency`` of one ``clk`` period (941 ps) and ``set_false_path -hold``.


Tile protocols
==============

Load handshake
--------------

1. After reset the tile raises ``load_ready``. Bank 0 then belongs to the feeder, and the tile never drives ``bank0_ce`` while ``load_ready`` is 1.
2. The feeder writes ``BANK_WORDS`` words into bank 0 and pulses ``load_done`` for one cycle once the last write has reached the SRAM. ``set_thresh``, ``set_step`` and ``set_bypass`` are valid in that cycle only. ``load_done`` is sent only while ``load_ready`` is 1.
3. The tile drops ``load_ready`` in the next cycle and stores the block as pending, together with its settings.
4. The tile starts iteration 1 of the pending block when it is idle and uses the stored settings for all four iterations.
5. At the start of iteration 4 the tile raises ``load_ready`` again, and the next block can load while iteration 4 runs.

Bank timing
-----------

A request register of the tile updates at clock edge E (with ``ce`` 1). The top's front-end register captures it at E+1 and the SRAM at E+2, which is when a write takes place. The SRAM's read data is valid after E+2, and the tile captures ``bankX_rdata`` at E+3. Read data for a request launched at E is therefore captured at E+3. The SRAM read data holds its value while ``ce_in`` is 0.

Output credits
--------------

``col_*`` has no ready signal. The tile holds a credit count of 8 after reset, spends one credit for each cycle with ``col_valid`` at 1 and gets one back for each cycle with ``col_credit`` at 1. Both can happen in the same cycle. The tile never sends a beat with no credit. The collector has an 8-beat FIFO for each tile and returns one ``col_credit`` pulse for each beat that it pops from that FIFO, so the FIFO cannot overflow. ``col_first`` marks beat 0 of a block and ``col_last`` beat ``OUT_BEATS_PER_BLOCK`` - 1.


Outcomes
========

Settings and blocks in flight
-----------------------------

A write is in flight from the cycle ``cfg_req`` rises to the cycle ``cfg_ack`` rises. For each register, the value that applies to a block is fixed by when the block's first beat is accepted at ``in_*``:

- A write whose ``cfg_ack`` rose before the first beat was accepted applies to the block.
- A write whose ``cfg_req`` rose after the first beat was accepted applies only to later blocks.
- A write in flight when the first beat is accepted may apply or not, as the order is free. Either way the block uses one value for all its pixels and all four iterations.

Blocks already loaded, pending or running keep their values, whatever is written and however long the output is stalled. After a block is dropped as malformed, the first beat of the block that refills the bank counts as the first beat. After ``rst_n`` the settings have their reset values until they are written.

Output held back
----------------

While ``out_ready`` is 0, each tile sends at most 8 beats more than the collector has drained, and then stalls in iteration 4. A stalled tile still loads its next block into bank 0 once ``load_ready`` has risen, but accepts no further block until that one reaches iteration 4. The feeder then waits at that tile and ``in_ready`` falls. When ``out_ready`` rises the beats continue where they stopped. Whatever the length of the stall, no beat is lost or repeated, and ``out_first`` and ``out_last`` fall on the correct beats.

Two blocks into one bank
------------------------

Blocks b and b + 8 both go to bank 0 of tile b mod 8. The first beat of block b + 8 is accepted only after that tile has raised ``load_ready`` at the start of iteration 4 of block b. Until then ``in_ready`` is 0. The result of each block is exactly that of the block alone, and no value of block b reaches block b + 8.

Malformed blocks
----------------

The feeder counts the beats of the block it is loading from 0 to ``BEATS_PER_BLOCK`` - 1. Only a well-formed block advances the rotation. A dropped block produces no ``load_done`` and no output, its partial words are overwritten by the refill, and ``ERRORS`` counts it once.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Input
     - Outcome
     - ``ERRORS``
   * - ``in_last`` on beat ``BEATS_PER_BLOCK`` - 1
     - Well formed. ``load_done`` follows, and the next block goes to the next tile.
     - unchanged
   * - ``in_last`` on an earlier beat
     - Dropped. The next beat starts a new block at word 0 of the same tile.
     - +1
   * - No ``in_last`` on beat ``BEATS_PER_BLOCK`` - 1 (late or missing)
     - Dropped. Every beat up to and including the next beat with ``in_last`` is discarded, with ``STATUS`` bit 8 at 1. ``in_ready`` is 1 while the feeder discards, so it takes each of these beats within one ``clk`` cycle of its being offered. The beat after it starts a new block at word 0 of the same tile.
     - +1
   * - A stream that resumes in mid-block after ``rst_n``
     - The first accepted beat is taken as beat 0 of tile 0, so the rest of the block ends with an early ``in_last`` and is dropped. The next block is loaded normally.
     - 1 (counted from its reset value)

``ERRORS`` counts a drop at the beat that drops the block: the beat with the early ``in_last``, or beat ``BEATS_PER_BLOCK`` - 1 without it. A read performed at the fourth ``clk`` edge after that beat, or later, includes it. ``ERRORS`` stays at 0xFFFF once it is there. If a block is dropped in the same ``clk`` cycle as a write to ``ERRORS`` is performed, the order is free, and ``ERRORS`` reads 0 or 1 afterwards.

Delivered blocks
----------------

``BLOCKS`` counts the transfers on ``out_*`` of beats with ``out_last`` at 1. Every block that leaves the design ends with exactly one such beat, so the count is the number of blocks delivered since ``rst_n``, modulo 65,536. A last beat that waits with ``out_ready`` at 0 is counted only when it is transferred, however long the stall. After 0xFFFF the next block takes the count to 0x0000. Unlike ``ERRORS``, it does not saturate.

A dropped (malformed) block produces no output beat and never reaches ``BLOCKS``, and neither does a block lost in a reset. Once the output is idle, ``BLOCKS`` therefore equals the number of well-formed blocks accepted since ``rst_n`` (modulo 65,536), whatever malformed input came between them.

The count follows the output two edges late, so a last beat counts for a read as follows:

=======================================================  ============================
Last beat transferred at                                 The read returns
=======================================================  ============================
the edge that loads the read (the same ``clk`` cycle)    the count without that block
the edge before that                                     the count without that block
two or more edges earlier                                the count with that block
=======================================================  ============================

A read performed in the same ``clk`` cycle as the transfer of a last beat thus returns the count from before that block. The order is fixed, not free, and you always read a value that ``BLOCKS`` held in one cycle.

``rst_n`` alone sets ``BLOCKS`` to 0 together with the other registers. Last beats transferred after ``rst_n`` falls but before it takes effect (see Reset in mid-traffic below) are cleared with the rest, so ``BLOCKS`` reads 0 after the reset and then counts only blocks that leave after it. ``cfg_rst_n`` alone does not change ``BLOCKS``, which goes on counting through that reset. A read of ``BLOCKS`` that is in flight when ``cfg_rst_n`` asserts follows Request in flight when a reset asserts below. If you hold the request through the reset, it is served afterwards with the count of the cycle in which it is then performed.

Read-only and unmapped addresses
--------------------------------

A write to ``STATUS``, ``GEOMETRY``, ``BLOCKS``, ``ID`` or an unmapped address is acknowledged normally and changes nothing. A read of an unmapped address returns 0.

Register access during a reset
------------------------------

``cfg_rst_n`` takes effect at the third rising ``cfg_clk`` edge after it falls (the fourth if the synchronizer misses the first). Until then the port works normally, and a request that you still hold may be acknowledged and performed. From then until its synchronizer has released, ``cfg_ack`` stays 0 and no request is taken. A request that you hold through the reset is served after it.

While the ``clk`` side is in reset, a request is taken and crosses, but it is not performed and not acknowledged. It is performed once the ``clk`` side has left reset, on the registers after their reset. A write then stays in the register, and a read returns post-reset values (for example ``THRESHOLD`` reads 0x0020).

Request in flight when a reset asserts
--------------------------------------

These outcomes hold for resets of at least the minimum length given in the Hureaulite-DRE specification, section Resets.

If ``rst_n`` asserts while a request is in flight, the request is acknowledged exactly once. If ``cfg_ack`` rises while ``rst_n`` is still low, the access was performed before the reset. A write has then been undone by the reset, and a read returns values from before it. If ``cfg_ack`` rises after ``rst_n`` has risen, the access was performed after the reset. A write then stays, and a read returns post-reset values.

If ``cfg_rst_n`` asserts while a request is in flight, ``cfg_ack`` falls (or does not rise) and that handshake is abandoned. A write is performed whole or not at all, so the register afterwards holds either its old value or the written value, never a mix of the two. A request that you hold through the reset is served after it, and a write may then be performed a second time with the same data.

Reset in mid-traffic
--------------------

``rst_n`` takes effect through its synchronizer and the reset pipeline. Beats transferred on ``in_*`` or ``out_*`` at the first five rising ``clk`` edges after ``rst_n`` falls are normal transfers, and one may still be transferred at the sixth when the synchronizer takes ``rst_n`` one edge late. From the seventh edge until the ``clk`` domain has left reset, ``in_ready`` and ``out_valid`` are 0. Every block in flight is lost, and no further beat of those blocks appears. A block accepted after the reset leaves whole, with ``out_first`` on its first beat and ``out_last`` on its last, also from a tile whose output the reset cut in the middle of a block. The feeder starts again at word 0 of tile 0, and the settings, ``ERRORS`` and ``BLOCKS`` have their reset values. ``cfg_rst_n`` alone does not disturb the pixel streams, the settings or ``BLOCKS``.

First access after a reset
--------------------------

A beat offered with ``in_valid`` in the first cycle after ``rst_n`` rises is held by the sender until ``in_ready`` rises a few cycles later (the synchronizer and the reset pipeline), and it is then accepted as beat 0 of tile 0. ``out_valid`` stays 0 until output is produced. A register request raised then waits for the ``clk`` side, as given above under Register access during a reset.

A request raised in the first ``cfg_clk`` cycle after ``cfg_rst_n`` rises is served normally, with the latency given under Handshake.
