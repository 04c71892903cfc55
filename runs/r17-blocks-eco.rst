=====================================================
R17: the BLOCKS register as a layout ECO, first runs
=====================================================

R17 applies the BLOCKS register of release 1.1 to release 1.0.1's top
(R16, build E of 4298439) as a layout ECO: a clone of commit 6595413 whose
``build/`` held a copy of E's build folder, running ``make eco-layout`` on
CPUs 9 to 14. Nothing of the released top was rebuilt: every stage stamp
of E's build matched. R17 is not signed off: its ``signoff run
signoff/dre_blocks.toml`` has run only its ``frozen`` check, on the
second run, which carries two fixes (see Second run).

The flow
========

``make eco-layout`` runs, in order:

1. ``make eco-source``: the frozen sources copied to ``build/eco/source``
   and ``eco/blocks/rtl.patch`` and ``bench.patch`` applied.
2. ``make eco-synth``: the copy synthesised by the top's own script
   (``flow/top/synth.tcl``) into ``build/eco/synth/1_synth.v``, the
   reference for equivalence.
3. ``make eco-patch``: ``flow/eco/cone_patch.py`` compares the released
   synthesis with the patched one register by register, by a structural
   signature of each next-state net, and writes the cells that the layout
   must gain. Its report on R16:

   - 17 new registers (``u_block_count.last_transfer`` and
     ``blocks[15:0]``) and 16 registers with a new next state
     (``u_cfg_regs.hold_rdata[15:0]``);
   - 106 new gates in their cones, which reuse 71 released nets at their
     edges (register outputs and released gates of the same signature);
   - 46 released gates that only the 16 changed registers read, which the
     layout loses;
   - 424 further registers whose cones ABC mapped differently in the
     patched synthesis though their RTL is unchanged. They keep their
     released cones, and the sign-off's equivalence check against the
     patched synthesis is what shows them equal; that check has not run on
     R17 yet.

4. ``flow/eco/apply.tcl`` on ``build/dre/final.odb``: creates the gates and
   the registers (as ``SDFHx1`` scan flops), rewires the 16 registers'
   next state, and sweeps what no longer drives anything; places the new
   registers beside the anchors of ``eco/blocks/place.tcl`` and each gate
   at the mean of the registers it feeds; takes the fillers out around
   them, locks every released cell and legalises; hangs each new register
   on its anchor's clock leaf and scan enable and splices each group into
   the scan chain ahead of its anchor, through a buffer of its own; sets
   every released cell and net dont_touch and repairs slew, setup and hold
   on the new nets; destroys the wires of every new or touched net and
   routes them globally.
5. ``flow/eco/route.tcl``: detailed routing in a session of its own, again
   from the saved block after a stop on DRT-1231.
6. ``flow/eco/finish.tcl``: fill, final database, DEF, netlist, GDS and
   SPEF under ``build/eco/dre/``, the reports and the picture below.

Where the logic stands
======================

The floorplan puts the collector's output registers at the east end of the
core (x about 445 um) and the register block at its north-west corner
(x 14, y 225). ``out_ready`` arrives 610 ps into the 941 ps cycle, so the
transfer register must stand beside the collector's ``out_last``
register. A first trial on R15's database placed the count beside the
register block: the transfer pulse's 430 um of buffered wire and the
count's ripple chain, which takes the pulse at its first gate, missed
setup by 48.2 ps at SS on placement estimates, with the two ends' clocks
68 ps apart. The count was therefore moved into the spine's channel
between ``u_sram_9`` and ``u_sram_2`` (anchor
``u_feeder.g_spine[1].data[40]``, x 125 um, y 125 um): the pulse crosses
about 320 um to it and the 16 count bits the remaining 215 um to the read
select in the north-west corner. The same trial placed the gates at the
mean of all pins on their nets first, which put the count's gates half way
across the core, over the SRAMs; the gates now follow the registers they
feed.

Scan: the 16 count registers are spliced into the chain that holds their
anchor, and the transfer register into the chain that holds
``u_collector.out_last``, each ahead of its anchor. That keeps every new
scan wire local. The two chains grow by 16 and by 1 register, against
about 2,600 registers in each of chains 0 to 15 (0.6%).

First run
=========

- Cells added 202: 106 gates, 17 registers, 2 scan buffers and 77 repair
  buffers (70 of them ``BUFx6f`` along the pulse and the count bits; 69 of
  the 77 were first placed on an SRAM or a tile and moved beside it).
  Cells removed 47: the 46 gates of the synthesis and one repair buffer on
  their nets. No released cell moved. 298 nets routed; the router ended
  with 0 violations after 4,354 s (753 after its first pass).
- Timing of the final database on its own extraction, in an OpenSTA
  session with propagated clocks, both corners: setup +5.9 ps at SS, hold
  +4.1 ps at FF, the released top's figures; the worst paths through the
  new cells have over 500 ps of setup at SS and 28.5 ps of hold at FF.
- Not met: slew. Six of the count's reset gates and the new inverter on
  ``rst_regs_n`` hung on that register's own output net, about 100 um
  away, which reached 457 to 474 ps of slew at SS against 320 ps. The net
  is released, so the repair, which may touch only new nets, left it.
- The finish session's own report gave hold -24.3 ps at FF: it read the
  constraints without propagated clocks. Both are fixed in commit
  8bbe91b: a new pin more than 20 um from a
  released net's driver hangs on a tap buffer of its own beside the driver,
  whose wire the repair may buffer, and the finish session times on
  propagated clocks.

.. image:: pictures/r17-eco-cells.png
   :width: 700

Released cells pale blue, macros grey, the patch's cells red, the repair's
buffers magenta: the read select at the north-west corner, the count in
the spine channel at x 125 um, the transfer register at the east end, and
the buffers of the pulse's wire in the channels between the SRAMs.

Second run
==========

Commit 8bbe91b, the same clone and build copy, started at 20:51 and ended
at 21:47 (``make eco-layout`` exit 0):

- 10 released nets feed their far new pins through a tap buffer of their
  own; the repair then buffered 18 nets (73 buffers). Cells added 213: 106
  gates, 17 registers, 2 scan buffers, 10 tap buffers and 78 repair cells.
  Cells removed 47, the same as the first run. 309 nets routed, 0 router
  violations after 2,782 s.
- The finish session's timing, now on propagated clocks and the final
  extraction: setup +5.9 ps at SS, hold +4.1 ps at FF, the released top's
  figures; the worst paths through the new cells have 509.8 ps of setup at
  SS and 24.1 ps of hold at FF. The slew, capacitance and fanout report
  lists no violation.
- ``signoff run signoff/dre_blocks.toml --only frozen`` (SIGNOFF FAIL, as
  expected without exceptions): ports, pins, pin order and outline
  unchanged; placement fails on the 47 removed cells alone; no released
  cell moved or resized. Figures: cells_added 213, cells_removed 47,
  cells_resized 0, cells_moved 0, nets_rerouted 595 (the router also
  reroutes neighbours of the 309 nets it was given).

Still open for release 1.1
==========================

- ``signoff run signoff/dre_blocks.toml`` in full, with the
  ``[frozen]`` exceptions (the removed cells, named from the run's report)
  and goal bounds on ``cells_added``, ``cells_removed`` and
  ``nets_rerouted``; equivalence against the patched synthesis.
- The own checks on the ECO's layout (``make signoff`` runs them: scan
  shift through the lengthened chains, four-state reset, flat timing, the
  floorplan and Vt reports), the ECO level's views, the integration notes
  and ``make release`` from a clean checkout for the tag ``release-1.1``.
