====
Runs
====

Each row is a run that decided something. Slacks are at the SS corner with
5% OCV and 28 ps setup uncertainty, from the flow's own reports, except
R04, whose slacks are the sign-off run's on extracted parasitics. Placement
runs have ideal clocks, so hold is not repaired yet and overflow and DRC
counts do not exist before global and detailed routing. Cells are counted
as placed, without tap and end-cap cells.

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
