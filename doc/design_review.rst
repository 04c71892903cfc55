============================
Hureaulite-DRE design review
============================

Before design work started, the plan was checked against the Hureaulite-DRE requirements in three readings, which worked concrete cases through it (ordinary operation, then limits, errors and mode changes, then budgets), recomputed its budgets and kept only faults that a failing case could show. The plan was then fixed, and the fixes are part of the Hureaulite-DRE specification.

Rows DR-9 to DR-12 were found later, by reading the fixed plan through further cases in the same way. All four held, and each changed the plan as shown. One finding was not accepted, and its row gives the reason.

Bench runs are named by their plusarg (for example ``+test=stall``). Run-based rows are covered by the run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - ``out_ready`` stays low for 2,000 cycles while two tiles are in iteration 4. With a registered ready on ``col_*``, the tile learns of the stall two cycles late. Three to five beats already under way meet a full FIFO and are lost, or a beat is sent twice if the tile waits on the registered ready, and ``out_last`` then falls on the wrong beat.
     - high
     - ``col_*`` runs on credits. The collector keeps an 8-beat FIFO per tile, the tile starts with 8 credits, and ``col_credit`` returns one for each beat drained.
     - ``+test=stall`` (``out_ready`` low for at least 2,000 cycles during iteration 4 of two tiles) and ``+test=random`` (random ``out_ready``), both checking that every beat arrives once and in order within its tile.
   * - DR-2
     - The platform's model of ``fakeram_256x128`` ORs a write into the old word and starts at X. In block 0 every 0 bit of a loaded word reads back as X, so the whole 56 x 24 result is X. Block 8 in the same bank reads the OR of the two blocks.
     - medium
     - The project writes its own overwrite model of the macro and names it as the macro's model. The platform's model is never compiled.
     - ``+test=banks`` (two different blocks into one bank 0 back to back, both results exact). Gate-level runs use the same model.
   * - DR-3
     - Eight tiles of four chains, joined in pairs, take all 16 planned scan ports. The top's own ``clk`` flops (at least the 2,208 front-end bits) and its ``cfg_clk`` flops are left without a chain.
     - medium
     - 17 scan ports. Chains 0 to 15 each carry two tile chains and a share of the top's ``clk`` flops, and chain 16 carries the ``cfg_clk`` flops.
     - The scan shift simulation through all 17 chains of the final netlist, and the CI check of chain count and length.
   * - DR-4
     - The width rule "48 to 64, whichever is nearest the cell total" can pick 60. A row is then 15 beats, so the last beat of row 0 and the first of row 1 share a word, and columns 0 to 3 of row 1 land in the last word of row 0. The register file would need 7.5 write groups a row. Other widths that are not a multiple of 8 fail the same way.
     - medium
     - ``BLOCK_WIDTH`` is 48, 56 or 64, the word address is row x (``BLOCK_WIDTH`` / 8) + column / 8, and ``dre_pkg`` rejects any other width at elaboration.
     - Elaboration with another width, a check seen to fail once. The bench passes at the chosen width, and the reference model runs at 48 and 64.
   * - DR-5
     - Tile timing views written with ``BUFx4_ASAP7_75t_R`` driving ``clk`` add about 25 ps to every arc. The top balances and repairs hold against that delay, so paths from tile outputs into the front-end registers, with under 25 ps of hold slack at FF, fail flat timing against the 8 ps hold uncertainty.
     - medium
     - Tile timing views are written one corner per session from an SDC that sets no driving cell on ``clk``.
     - The flat timing script at SS and FF on the final netlists and parasitics, with hold compared to the top's own run (run record in ``runs/``).
   * - DR-6
     - Shift mode holds ``scan_en``, the test enable of the clock gates, at 1, and OpenSTA then passes no clock through the gates. The flow leaves the 2,304 register-file flops of each tile untimed in shift and gives their scan paths no hold repair, and sign-off times them and fails hold at FF.
     - medium
     - The flow's SDC leaves ``scan_en`` free, so the flow times and repairs those paths. DR-9 extends this to the shift sign-off mode.
     - ``signoff run`` timing in mode ``shift`` at FF on both levels.
   * - DR-7
     - Each of the 2,208 SRAM inputs needs 50 ps of hold against about 30 ps from clock to output of an SDFH flop at FF. Hold repair would add 4,400 to 11,000 buffers at the top and put the placed total 5 to 8% over 204,000 while synthesis reads on target.
     - medium
     - The SRAM clock pins run about 60 ps ahead of their front-end registers, paid from the register-to-SRAM cycle, which has about 500 ps to spare. Cells are counted as placed, and ``BLOCK_WIDTH`` is chosen from the placed count.
     - Run record of the top's first clock tree and hold repair with its count of hold buffers, and the placed cell count at both levels.
   * - DR-8
     - The tile's named registers already come to 3,281 flops before the lanes, sequencer, settings and output FIFO are counted, against a plan of 3,300.
     - low
     - The plan is restated at about 3,700 flops and chains of about 925. The 96 x 64 um outline still holds at 52% utilization.
     - Run record of the first synthesis with the flop count of each unit.
   * - DR-9
     - A shift sign-off mode that holds ``scan_en`` at 1 leaves the register-file flops, behind clock gates whose test enable is held at 1, without a clock. Their scan paths then get no setup or hold check at all.
     - medium
     - ``scan_en`` is left free in the shift-mode SDC too, so every scan flop is clocked in shift mode.
     - The shift-mode timing runs at SS and FF, and ``make ci-tile``, whose ``check_setup -no_clock`` on the shift SDC fails the build when a register has no clock (it fails when ``scan_en`` is held at 1 there, see run record R03).
   * - DR-10
     - ``cfg_rst_n`` alone during a write. If the crossing's address and data registers are cleared while the ``clk`` side still samples them, the register can store a value mixed from old and new bits.
     - medium
     - The crossing's hold registers (address, write data, read data) have no reset and are reloaded only when the previous handshake has cleared. The minimum length of each reset exceeds a full request and acknowledge round trip.
     - ``+test=minreset`` (reset in each cycle of a transfer between the clocks).
   * - DR-11
     - ``rst_n`` in the middle of a block. The feeder restarts its count at the next beat, so from then on every block it loads holds the tail of one input block and the head of the next.
     - high
     - ``load_done`` is sent only when ``in_last`` comes with the last counted beat. Otherwise the block is dropped and counted in ``ERRORS``, the feeder discards through the next ``in_last``, and the same bank is refilled from word 0.
     - ``+test=reset`` (reset in mid-traffic) and ``+test=malformed``.
   * - DR-12
     - Under an output stall, a tile starts iteration 1 long after its block was accepted. With settings sampled at that point, a write made in between changes blocks that entered before it.
     - medium
     - Settings are latched at the first accepted beat of a block and carried with ``load_done`` to the tile, which stores them with the pending block.
     - ``+test=settings`` with ``out_ready`` stalls.
   * - Rejected
     - The 610 ps output budget was read as counted from the ``clk`` pin, so a tree with 350 ps of insertion would leave no time for the output register.
     - none
     - Not a fault. The budget counts from the mean clock arrival at the level's registers, so insertion does not reduce it. Moving the port registers onto an early clock tap would break the 30 ps limit on their arrival. The specification states how budgets are counted.
     - Timing of the ``out_*`` ports in the top's ``signoff run``.

The readings also checked and found sound: the bank word layout and addresses, 512 beats per block, the row ranges k to 31 - k, the window rotation with row r+2 written one group behind, the 4/2/2 read ports, the arithmetic widths with an effective step of at most 0.216, rounding and saturation, about 3,620 tile cycles against 4,300, 2.63 output pixels per clock (2.5 at width 48), at most two tiles in iteration 4, the three-cycle bank read, the tile and top outlines, the pins per edge, the channel and spine wiring, and the register-port handshake across a reset of either domain. The sustained workload (``+test=workload``) measures the tile cycles and the output rate.
