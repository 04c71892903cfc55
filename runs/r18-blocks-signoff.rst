===============================================
R18: the BLOCKS register signed off at the top
===============================================

R18 judges the ECO level of R17's second run, release 1.0.1's top (R16,
build E of commit 4298439) with the BLOCKS register added by
``flow/eco`` (commit 8bbe91b), with the sign-off command and the own
checks. Nothing was rebuilt: the clone held a copy of E's build folder and
R17's ECO layout, and every stage stamp of both matched the committed
flow (compared stamp by stamp before the runs). The configuration is
``signoff/dre_blocks.toml`` at commit 52527e7 (its ``[frozen]``
exceptions and goal bounds); the own reports ran at commit c622893, which
fixed the ECO level's flat timing target.

Verdict
=======

``signoff run signoff/dre_blocks.toml --record`` (clone of 52527e7,
23:00 to 23:31):

::

   PASS  frozen       6 of 6 items passed, 189 s
           note: placement: frozen.except allows 47 changes
   PASS  equiv        6 of 6 items passed, 71 s
           note: compared only with scan_en = 0
   PASS  goals        10 of 10 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS dre_blocks: 30 passed; not applicable: antenna, rebuilt, faults, record

Of the 30 checks, equivalence proved all 6,584 registers' next states,
clocks and resets, the 64 outputs and the 4,480 macro inputs equal to the
patched copy's synthesis; the 424 registers whose cones ABC had mapped
differently (R17) are among them. ``rtl`` proved 6,672 next states equal
to the patched RTL. ``gatesim`` passed all 12 bench tests, ``+test=blocks``
among them, on the synthesised and the final netlist. Mutants: 30 of 30
caught and 20 of 20 in control, one of them in the new counter
(``dre_block_count.sv`` line 23, ``last_transfer`` inverted, caught by
``+test=banks``); coverage 99.7% of lines and 99.3% of branches. The
figures are recorded in ``runs/signoff.csv`` under ``dre_blocks``.
The DRC deck ran on 221 of the die's 1,104 windows, as the command draws
them; 186,244 markers lie in the 17 rules that stock blocks break too
(R16: 186,096).

``signoff run signoff/dre_blocks.toml --release``: SIGNOFF PASS with 31
checks, see Release bars below.

A first full run (not recorded in the table) ended in SIGNOFF FAIL on
``levels`` alone: the clone's build folder lacked the tile's own sign-off
report (``build/signoff/dre_tile``), which E's build holds, so the check
found no run that had judged the tile's GDS, and the power left the eight
tiles out (121.5 mW). With E's tile report copied in (the tile's GDS is
byte-identical) the run above passed, at 194.97 mW.

The frozen figures and their bounds
===================================

The bounds are in ``signoff/dre_blocks.toml`` and rest on the patched
synthesis (``build/eco/patch.txt``): 106 gates and 17 registers, 123
cells, and 46 released gates that only the 16 changed registers read.

=================  ======  ==========  ==============================================
Figure             Value   Bound       Reason for the bound
=================  ======  ==========  ==============================================
``cells_added``    213     123 to 250  the patch's 123 cells; one scan buffer per
                                       spliced chain (2); one buffer or tap per
                                       30 um of new wire: the transfer pulse 320 um
                                       and 16 read bits of 215 um, 3,760 um, 125
``cells_removed``  47      46 to 47    the 46 gates and the buffers on their nets
                                       (one in the released layout)
``cells_moved``    0       0           new cells go in filler sites only
``cells_resized``  0       0           repair works on new nets only
``nets_rerouted``  595     at most     250 new nets, 47 removed cells' nets, 138
                           870         released nets whose pins change (71 reused
                                       at the cones' edges, 16 next states, clock,
                                       reset and scan enable of 17 registers), and as
                                       many again of neighbours that the detailed
                                       router rips up
=================  ======  ==========  ==============================================

A comparison of the two DEF files (start and final, written by the
``frozen`` check) gives 213 new nets, 47 gone, 90 released nets with
changed connections and 267 released nets whose wires alone changed: the
router's rip-ups of neighbours.

The 213 cells added, by kind (``build/eco/dre/reports/eco.txt``): 106
gates and 17 ``SDFHx1`` registers from the patch, 2 scan buffers, 10 tap
buffers and 78 repair cells (70 ``BUFx6f``). By master, all LVT (``_L``):

======================================================  =====
Masters                                                 Cells
======================================================  =====
``BUFx6f``                                              70
``SDFHx1``                                              17
``BUFx2``                                               16
``OA222x2``, ``OAI22x1``                                15 each
``AND3x1``, ``OR3x1``                                   11 each
``OA21x2``                                              10
``NAND2x1``                                             9
``OR2x2``                                               7
``OA211x2``, ``OAI21x1``                                5 each
``AOI21x1``                                             4
``AO21x1``, ``BUFx4f``, ``NOR2x1``, ``OR4x1``           3 each
``AND2x2``                                              2
``AND4x1``, ``BUFx12``, ``INVx1``, ``XNOR2x2``          1 each
======================================================  =====

The 47 removed: 13 ``OAI22x1``, 9 ``OA222x2``, 8 ``OA21x2``, 3 each of
``AO21x1`` and ``OAI21x1``, 2 each of ``AND2x2``, ``OA22x2``, ``OR3x1`` and
``OR4x1``, 1 each of ``AND3x1``, ``OA211x2`` and ``BUFx2``. Where they stand: the read
select beside the register block in the north-west corner (x about 14
um), the count in the spine's channel between ``u_sram_9`` and
``u_sram_2`` (x 125 um, y 125 um), the transfer register beside the
collector's ``out_last`` at the east end, and the repair buffers along the
pulse's wire in the channels between the SRAMs.

.. image:: pictures/r18-eco-cells.png
   :width: 700

Released cells pale blue, macros grey, the patch's cells red, the repair's
and the taps' buffers magenta (``build/eco/dre/reports/eco_cells.png``).

Before and after
================

Released top (R16, ``signoff run signoff/dre.toml --record``) against the
ECO level (R18, ``signoff/dre_blocks.toml``), both from the sign-off
command unless the row says otherwise:

=================================  ===============  ===============
Figure                             R16, ``dre``     R18, ECO level
=================================  ===============  ===============
Setup at SS, func                  +5.4 ps          +5.9 ps
Setup at TT, func                  +105.3 ps        +101.6 ps
Hold at FF, func and shift         +4.1 ps          +4.1 ps
Hold at SS, func                   +13.7 ps         +13.7 ps
Static drop VDD / VSS              1.62% / 1.44%    1.62% / 1.44%
Power at TT, workload              194.95 mW        194.97 mW
Clock power                        9.53 mW          9.53 mW
Worst data pin slew at SS          297.5 ps         297.5 ps
Register clock slew at TT          27.89 ps         27.88 ps
Placed top cells                   21,347           21,513
Registers                          6,567            6,584
Synthesised cells                  15,398           15,401
Cell area                          3,815.5 um2      3,839.8 um2
Wire length                        494,844 um       499,288 um
Vias                               244,598          246,999
Timed endpoints                    42,061           42,146
Top clock skew at SS               63.1 ps          63.3 ps
=================================  ===============  ===============

The worst paths are the released ones: setup from
``u_collector.last_grant[0]`` to ``u_collector.merge_beat[41]`` and hold
from ``u_bank_3.sram_wdata[0]`` to a collector entry's scan input. The
setup gain of 0.5 ps and the 0.04 ps of hold lost are extraction of the
rerouted neighbours. The drop's worst points did not move.

Worst paths through the new logic
=================================

From the finish session of the ECO (``build/eco/dre/reports``), on the
final extraction with propagated clocks:

- Setup at SS, ``clk``: +49.5 ps from ``u_block_count.last_transfer`` to
  ``u_block_count.blocks[15]``. The pulse leaves the transfer register at
  the east end (clock 467.5 ps), crosses about 320 um through 8 repair
  buffers (268 ps), and ripples through 11 of the count's gates to bit
  15; the capturing clock in the spine channel arrives 38 ps before the
  launching one.
- Setup at SS, ``clk``: +55.1 ps from ``out_ready`` (its 610 ps budget) to
  ``u_block_count.last_transfer``.
- Hold at FF: +24.1 ps from ``out_ready`` to
  ``u_block_count.last_transfer``, through two released hold buffers and
  three of the ECO's.
- The read select's paths from the ``cfg_clk`` side (``hold_addr``, a
  ``set_max_delay`` of 941 ps without hold check) have +509.8 ps.

R17's record gave +509.8 ps as the worst setup through the new cells; that
is this last path group, listed first by the report, not the worst path.

Own checks on the ECO level
===========================

Run in the same clone on CPUs 8 to 14 (``flow/signoff.sh`` runs the same
steps):

- Scan shift through every chain of the final netlist
  (``tests/scan_shift.sh``, 1,169 s): all 17 chains pass. Chain 9 holds
  2,618 flops (the 16 count registers, spliced ahead of
  ``u_feeder.g_spine[1].data[40]``), chain 15 2,602 (the transfer
  register, ahead of ``u_collector.out_last``), the others 2,602 or 2,604,
  chain 16 40. In R16 they held 2,601 to 2,604. Chain 15's polarity
  changed from inverted to direct, since every stage inverts.
- Four-state reset on the final netlists (``tests/reset_x.sh``): every
  control output is known after reset.
- Layout reports (``runs/reports/dre_blocks``): Vt mix within the 28%
  SLVT limit in every scope, floorplan and scan rules 33 of 33 pass,
  hold buffers listed.
- Clock report (``make eco-reports-timing``): 6,544 registers at SS from
  408.1 to 471.4 ps, mean 444.0, spread 63.3 ps (R16: 63.1; aim 60, not
  met, as in R16); SRAMs 54.4 ps early on average.
- Flat timing (``make eco-reports-flat``): passes; setup +5.9 ps at SS and
  hold +4.1 ps at FF, both equal to the ECO's own figures. The ECO's own
  report has no clock figures, so the flat report's clock comparison says
  "own none" and gives the flat figures alone (SRAM lead 54.4 ps at SS).
  The first attempt failed, since the target looked for the top's
  ``reports/final.txt``, which the ECO does not write; fixed in c622893.
- Views (``make eco-views``) into ``build/eco/dre/views``, and their check
  (``make eco-check-views``): 8 passed, 0 failed, including the
  off-view case, which must fail and did. Optimism at SS: setup 29.6 ps,
  hold 28.5 ps, latest clock to output 33.0 ps, earliest 55.7 ps, within
  1.8 ps without OCV.
- ``flow/eco/frozen_except.py --check``: the 47 removed cells are
  exactly the configuration's exceptions.

Release bars
============

``signoff run signoff/dre_blocks.toml --release`` in the same clone, with
the figures above in its ``runs/signoff.csv`` (23:31 to 00:13, beside the
top's build of another clone):

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dre_blocks: 31 passed; not applicable: antenna, rebuilt, faults

The same figures as the recorded run; ``record`` compares them with
``runs/signoff.csv`` within 2%.

A rehearsal of make release
===========================

A clean clone of commit 53900dc (the pipelined ``flow/signoff.sh``) with
an empty ``build/`` ran ``make release`` from 22:31, beside the runs above
and a CI trial. That commit lacks two later fixes, the ECO level's flat
timing target (c622893) and the ECO level's figures in
``runs/signoff.csv`` (36fb780), so its ECO steps ``eco_reports_flat`` and
``signoff_eco`` (the ``record`` check) could not pass, and it is not a
release. It was stopped when this work landed. What it showed (its
``build/signoff/steps.txt``):

- Tile to its views 3,379 s; ``signoff run signoff/dre_tile.toml
  --release`` beside the top's build: SIGNOFF PASS (28 checks, 822 s);
  scan shift through the tile's chains passes.
- Top to its final database 10,216 s (2 h 50 min, with the tile's
  sign-off, R18's release run and a CI trial beside it); DRT-1231 and the
  second routing session as in R15 and R16. Its final netlist, DEF, SPEF
  and GDS are byte-identical to R16's (build E), the tile's too; the
  top's ``final.odb`` differs, as between R16's builds.
- ``signoff run signoff/dre.toml --release`` beside the ECO's build:
  SIGNOFF PASS (30 checks, 2,944 s); the top's own checks all passed
  (scan 1,277 s, reset, layout, timing and flat reports, views and their
  check).
- ECO level 3,626 s (detailed routing 3,176 s): its final netlist, DEF,
  SPEF and GDS are byte-identical to the layout signed off above, though
  it started from a ``final.odb`` that differs from E's;
  ``flow/eco/frozen_except.py --check`` passed (the same 47 cells).
- The ECO level's own checks: scan shift (1,284 s), reset, layout and
  clock reports, views and their check passed; ``eco_reports_flat``
  failed at once, the fault fixed in c622893. Its ``signoff run
  --release`` had passed 27 checks and no check had failed when the run
  was stopped at 03:58 in DRC; its ``record`` check could not have passed
  at that commit.
- The ECO level's sign-off and own checks started 17,221 s (4 h 47 min)
  after the start: ``make release`` with the ECO level takes about 5 h
  25 min on this machine, since the ECO level's sign-off takes about 35
  min beside its own checks.

Still open
==========

- ``make release`` from a clean checkout of a commit with both fixes, and
  the tag ``release-1.1`` on the commit that it builds.
- The top register spread, 63.3 ps at SS against the aim of 60, and two
  SRAMs' lead outside 60 +/- 15 ps, as in R16.
