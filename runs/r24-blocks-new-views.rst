==========================================================
R24: release 1.1's ECO level on the tile's unloaded views
==========================================================

Release 1.1's top is the ECO level (``signoff/dre_blocks.toml``), judged
in R18 and R19 with the tile's timing views of that release, which carry
5 fF on every output. R24 judges the same layout again with the tile's
views written without an output load, as release 1.2 writes them.

How the run went
================

R24 ran in R19's checkout of commit 9092304 (tag ``release-1.1``), on
R19's build: the ECO level's final database and the tile's database are
R19's. Only the tile's three Liberty views in ``build/dre_tile/views``
were replaced, by R23's (``dre_tile_ss.lib``, ``dre_tile_tt.lib``,
``dre_tile_ff.lib``), which ``make tile-views`` wrote from the same tile
database (R23's tile is byte-identical to R19's at every stage) with
``sdc/dre_tile_views.sdc`` at commit 1aed4f3. The abstract and the
netlist of the two view sets are equal. ``signoff run
signoff/dre_blocks.toml -j 12`` started at 04:28 with its own ``--out``
and ended at 04:57, beside a CI trial during its first 19 minutes. It was
not run with ``--record``, so ``runs/signoff.csv`` at that commit is
unchanged.

Result
======

::

   PASS  frozen       6 of 6 items passed, 204 s
   PASS  drc          3 of 3 items passed, 1488 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dre_blocks: 31 passed; not applicable: antenna, rebuilt, faults

Against R19's run of the same level on the loaded views, every timing
figure in the report is equal: setup +5.9 ps at SS and hold +4.1 ps at FF
in both modes, and the slack at every corner to the femtosecond. The
worst paths start at no tile output. Only the power moved, by less than
1 nW in 194.97 mW, and the bench's simulation time. The release 1.1 flat
timing, which reads the tile's netlist and parasitics in place of its
views, gave +12.4 ps of hold at FF from tile outputs (R19).

So release 1.1's ECO level passes its sign-off on the tile's views
without the output load as well, with the same margins. Its top views
(``make eco-views`` at 9092304) were not written again.
