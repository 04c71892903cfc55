====
Runs
====

Each row is a run that decided something. Slacks are at the SS corner with
5% OCV and 28 ps setup uncertainty, from the flow's own reports, except
for R04 and the routed runs from R06 on, whose slacks are the sign-off
run's on extracted parasitics. Placement runs have ideal clocks, so hold is
not repaired yet and overflow and DRC counts do not exist before global and
detailed routing. Cells are counted as placed, without tap and end-cap
cells.

=====  ============  ==========  ===================  ======  ======  ========  ========  =====  ===========================
Run    Level         Commit      Stage reached        WNS ps  TNS ps  Hold ps   Overflow  DRC    Cells, area
=====  ============  ==========  ===================  ======  ======  ========  ========  =====  ===========================
R01    ``dre_tile``  69d5690     detailed placement   +0.1    0       not run   not run   not    16,199 cells, 2,937 um2
                                                                                          run    in a 93.2 x 62.1 um die
R02    ``dre``       69d5690     detailed placement   +23.4   0       not run   not run   not    16,123 own cells, die
                                                                                          run    453.5 x 231.4 um
R04    ``dre_tile``  6d0e9a5     GDS, views           +24.9   0       +4.9 FF   0         0      19,771 cells, 3,289 um2,
                                                                                                 60.3% utilization
R05    ``dre``       36f66ca     clock tree           +1.7    0       +0.8 FF   not run   not    20,559 own cells, 3,316
                                                                                          run    hold buffers by global route
R06    ``dre``       f33a315     routed, trial        -30.3   -470    -10.5 FF  0         0      25,258 own cells, 7,378
                                  sign-off                                                       hold buffers
R07    ``dre_tile``  8de3e3c     GDS, views,          +16.7   0       +11.5 FF  0         0      21,071 cells, 3,384 um2,
                                  SIGNOFF PASS                                                   62.5% utilization
R08    ``dre``       dea24aa     GDS, full sign-off   -16.7   -202    +3.0 FF   0         0      27,613 own cells, 9,542
                                                                                                 hold buffers, 3.94% drop
R10    ``dre``       95f9e0e     GDS, full sign-off   +7.5    0       +3.1 FF   0         0      20,824 own cells, 1,789
                                                                                                 hold buffers, 5.02% drop
R11    ``dre_tile``  90667d7     GDS, views,          +22.4   0       +8.7 FF   0         0      20,817 cells, 3,348 um2,
                                  SIGNOFF PASS                                                   61.8% utilization
R12    ``dre``       e7d817c     GDS, full sign-off   +13.9   0       +2.3 FF   0         0      20,968 own cells, 1,862
                                  (not recorded)                                                 hold buffers, 1.40% drop
R13    ``dre_tile``  20e95f5     release, SIGNOFF     +17.7   0       +8.4 FF   0         0      20,821 cells, 3,348 um2,
                                  PASS                                                           61.8% utilization
R13    ``dre``       20e95f5     release, SIGNOFF     +18.7   0       +3.1 FF   0         0      20,994 own cells, 1,896
                                  PASS                                                           hold buffers, 1.64% drop
R14    ``dre_tile``  6d0b206     release 1.0, make    +22.4   0       +8.7 FF   0         0      20,817 cells, 3,348 um2,
                                  release, SIGNOFF                                               61.8% utilization
                                  PASS
R14    ``dre``       6d0b206     release 1.0, make    +13.9   0       +2.3 FF   0         0      20,968 own cells, 1,862
                                  release, SIGNOFF                                               hold buffers, 1.61% drop
                                  PASS
R15    ``dre_tile``  91cb602     two clean builds,    +17.7   0       +8.4 FF   0         0      20,821 cells, byte-identical
                                  SIGNOFF PASS                                                   in both builds
R15    ``dre``       91cb602     two clean builds,    +5.2    0       +0.6 FF   0         not    21,329 own cells, 2,132
                                  SIGNOFF FAIL                                            ended  hold buffers, final layout
                                  (electrical)                                                   byte-identical
R16    ``dre_tile``  4298439     release 1.0.1, two   +17.7   0       +8.4 FF   0         0      20,821 cells, byte-identical
                                  clean builds,                                                  in both builds and to R15
                                  SIGNOFF PASS
R16    ``dre``       4298439     release 1.0.1, two   +5.4    0       +4.1 FF   0         0      21,347 own cells, 2,133
                                  clean builds,                                                  hold buffers, 1.62% drop,
                                  SIGNOFF PASS                                                   final layout byte-identical
R17    ECO level     8bbe91b     BLOCKS ECO on R16's  +5.9    0       +4.1 FF   0         0      213 cells added, 47
                                  top, routed, not                                               removed, none moved; 21,513
                                  signed off                                                     own cells
R18    ECO level     52527e7     R17's layout,        +5.9    0       +4.1 FF   0         0      21,513 own cells, 2,136
                                  SIGNOFF PASS                                                   hold buffers (3 new),
                                  (``dre_blocks``)                                               1.62% drop, 194.97 mW
R19    ``dre_tile``  9092304     release 1.1, make    +17.7   0       +8.4 FF   0         0      20,821 cells, byte-identical
                                  release, SIGNOFF                                               to R16
                                  PASS
R19    ``dre``       9092304     release 1.1, make    +5.4    0       +4.1 FF   0         0      21,347 own cells, final
                                  release, SIGNOFF                                               layout byte-identical to R16
                                  PASS
R19    ECO level     9092304     release 1.1, make    +5.9    0       +4.1 FF   0         0      21,513 own cells, figures
                                  release, SIGNOFF                                               equal to R18
                                  PASS
                                  (``dre_blocks``)
R20    ``dre``       a1dccdc     next RTL, trial,     +8.7    0       -4.4 FF   0         not    21,597 own cells after the
                                  routed, stopped in                                      run    clock tree, 2,329 hold
                                  the ECO stage (the                                             buffers
                                  flow's extracted
                                  figures)
R21    ``dre_tile``  b758024     next layout, make    +17.7   0       +8.4 FF   0         0      20,821 cells, byte-identical
                                  signoff, SIGNOFF                                               to R19; views without load
                                  PASS
R21    ``dre``       b758024     next layout, make    +14.3   0       +3.7 FF   0         0      22,029 own cells, 2,748
                                  signoff, SIGNOFF                                               hold buffers, 1.67% drop,
                                  FAIL (``clocks``:                                              194.70 mW
                                  one pin's slew)
R22    ``dre``       ddc653e     R21's build, ECO     +14.6   0       +3.9 FF   0         0      22,029 own cells, 2,748
                                  and final stages                                               hold buffers, 1.67% drop,
                                  again, branch                                                  194.70 mW; route stage and
                                  register moved,                                                before are R21's
                                  SIGNOFF PASS
R23    ``dre_tile``  1aed4f3     release 1.2, make    +17.7   0       +8.4 FF   0         0      20,821 cells, byte-identical
                                  release, SIGNOFF                                               to R21
                                  PASS
R23    ``dre``       1aed4f3     release 1.2, make    +14.6   0       +3.9 FF   0         0      22,029 own cells, every
                                  release, SIGNOFF                                               stage byte-identical to R22
                                  PASS
R24    ECO level     9092304     R19's layout, the    +5.9    0       +4.1 FF   0         0      R19's layout; every timing
                                  tile's views                                                   figure equal to R19's
                                  without load,
                                  SIGNOFF PASS
                                  (``dre_blocks``)
R25    ``dre_tile``  142b7b2     bench with rst_n     +17.7   0       +8.4 FF   0         0      20,821 cells; synthesis and
                                  during an output,                                              GDS equal to R23's
                                  make signoff,
                                  SIGNOFF PASS
R25    ``dre``       142b7b2     stopped in detailed  not     not     not run   0         not    synthesis equal to R23's;
                                  routing; gatesim     run     run                        run    gatesim on the synthesized
                                  on the synthesized                                             netlist passed
                                  netlist only
=====  ============  ==========  ===================  ======  ======  ========  ========  =====  ===========================

Records:

- ``r01-tile-placement.rst``: first synthesis and placement of the tile.
- ``r02-top-placement.rst``: first synthesis and placement of the top, and
  the choice of ``BLOCK_WIDTH``.
- ``r04-tile-route.rst``: the tile's clock tree, routing and GDS, and its
  first sign-off timing.
- ``r05-top-clock-tree.rst``: the top's first clock tree, which misses its
  balance.
- ``r03-verification.rst``: the testbench figures, the mutant survivors and
  the tests they led to, and the CI checks seen to fail.
- ``r06-top-route-trial.rst``: the top's scan chains, the tile clock chains,
  the first routed top and its trial sign-off.
- ``r07-tile-signoff.rst``: the tile rebuilt with M2 rails and signed off.
- ``r08-top-signoff.rst``: the top to GDS, its full sign-off, the misses in
  ``signoff/pending`` and the own checks on both final databases.
- ``reports/``: the own reports on the final databases, each naming the
  script and the database it was made from.
- ``r09-verification.rst``: the bank read monitor, the top's ``xack``
  survivor caught, the tile's survivors shown equivalent at the top's ports,
  and the testbench folded.
- ``r10-top-closure.rst``: the top rebuilt with an H-tree, the tiles' chains
  in the RTL, reordered scan chains, a denser grid and flops that store
  their RTL value, against the R11 tile.
- ``r11-tile-rebuild.rst``: the tile rebuilt with ``scan_en`` given the
  shift mode's period in the flow, and signed off again.
- ``r12-top-grid-ports.rst``: the core grid taken to the rows beside the
  tiles, the scan ports on their edge with a buffer each, and the ECO's
  swap of the logic behind ``out_ready``.
- ``r13-release.rst``: the first release candidate, both levels built from
  a clean checkout and judged with ``signoff run --record`` and
  ``--release``, with the top's last stages rerun by hand.
- ``r14-release.rst``: release 1.0, ``make release`` from a clean checkout
  in one run, to both levels' release verdicts.
- ``r15-repeatable.rst``: why clean builds differed (the mirroring step)
  and two clean builds of one commit that give equal final layouts, with
  the top's leaves centred and its SRAMs on delay chains.
- ``r17-blocks-eco.rst``: the BLOCKS register applied to release 1.0.1's
  top as a layout ECO, where its logic stands and why, and the first run's
  figures; not signed off.
- ``r16-release-1.0.1.rst``: release 1.0.1, two clean builds of 4298439 with
  equal final layouts, hold at FF restored by swapping a launching register
  to RVT, and ``make release`` passed end to end.
- ``r18-blocks-signoff.rst``: the ECO level of R17 signed off with
  ``signoff/dre_blocks.toml``: the frozen figures and their bounds, before
  and after, the worst paths through the new logic and the own checks.
- ``r19-release-1.1.rst``: release 1.1, ``make release`` from a clean
  checkout of 9092304 with the ECO level, and the tile's views written
  again without an output load.
- ``r20-next-layout-trial.rst``: a trial of the top from the RTL after
  release 1.1, the block counter's transfer flop moved beside
  ``out_ready``, and the stage figures up to the ECO stage.
- ``r21-next-layout-signoff.rst``: ``make signoff`` of the next layout
  from a clean checkout (R21), its one miss (a register on a clock
  branch), the failed views check, and the ECO stage's mend run on R21's
  build (R22).
- ``r23-release-1.2.rst``: release 1.2, ``make release`` from a clean
  checkout of 1aed4f3, both levels byte-identical to R21's tile and R22's
  top, and the top's views with their clock tree paths from the sinks'
  arrivals.
- ``r24-blocks-new-views.rst``: release 1.1's ECO level judged again on
  the tile's views without an output load, with the same slacks.
- ``r25-reset-during-output.rst``: the reset run with ``rst_n`` during a
  tile's output and the check that fails on an output beat count without
  reset; the tile signed off again, the top's gate-level runs on its
  synthesized netlist, and the top not built to its final database.

RTL freeze
==========

The RTL is frozen at commit 69d5690, the RTL of every run from R01 to R08. A later change
to ``rtl/`` needs a reason from a report, a review or a failing test, and
names it in its commit message.

One change has been made since, at commit 1f1ffdc: ``rtl/dre.sv`` connects
the tiles' scan chains to the top's scan ports, because R08's equivalence
report found the tiles' scan inputs tied to 0 in the RTL and stitched in
the layout. Functional behaviour with ``scan_en`` at 0 is unchanged, and
the tiles' RTL is untouched.

After release 1.1 the top's RTL changes again, for release 1.2, and
the tiles' RTL stays untouched:

- ``BLOCKS`` moves from release 1.1's ECO patch into ``rtl/``
  (``dre_block_count.sv``, commit 3222287).
- The feeder takes a block's last beat while its tile is free, also after
  a cycle with ``in_valid`` at 0 (commit 7928188), because the stall run
  failed with beat 511 of block 15 held while tile 7 was free.
- The register port raises ``cfg_ack`` only for a request that is still
  held (commit 516ac50), because the reset run failed with an abandoned
  read's acknowledge taken by the next request.
