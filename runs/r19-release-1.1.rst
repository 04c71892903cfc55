=================
R19: release 1.1
=================

R19 builds the tile, the top and the ECO level from a clean checkout of
commit 9092304 with an empty ``build/``, and judges each level with
``signoff run --release`` and the own checks, in one ``make release``.
Release 1.1 is the commit that it built (tag ``release-1.1``).

How the run went
================

The checkout was cloned into a folder of its own beside the work, with
``build/`` a link to an empty folder, and ``make release`` started at
11:36:53 on this machine's 15 cores. The builds ran on CPUs 0 to 7, the
sign-off and own checks beside them on CPUs 8 to 14. Other work ran beside
it: a CI trial for 18 minutes during the tile's build, and a trial layout
of the next RTL at idle priority, first on CPUs 0 to 7 and from 13:45 on
CPUs 8 to 14 until the ECO level's build (R20).

``build/signoff/steps.txt`` and the run's output, with the clock times
that its start gives:

=========  ================================================  ==========================================
Time       Step                                              Outcome
=========  ================================================  ==========================================
11:36      the tile to its views                             done at 12:36 (3,580 s)
12:36      ``signoff run --release`` at ``dre_tile`` and     SIGNOFF PASS at 12:50 (827 s); scan
           the tile's scan shift, beside the top's build     passed (96 s)
12:36      the top to its final database                     done at 15:30 (10,404 s), with the
                                                             ECO stage's second routing session
                                                             after DRT-1231, as in R16
15:30      ``signoff run --release`` at ``dre`` and the      SIGNOFF PASS at 16:27 (3,423 s); every
           top's own checks, beside the ECO level's build    own check passed by 16:23
15:30      the ECO level's build (``make eco-layout``)       done at 16:27 (3,459 s)
16:27      ``signoff run --release`` at ``dre_blocks`` and   SIGNOFF PASS at 17:11 (2,660 s); every
                                                             own check passed by 17:06
           the ECO level's own checks
17:11      ``make integration-doc``                          tables written (1 s); every one of 23 steps
                                                             passed, 20,104 s (5 h 35 min) in all
=========  ================================================  ==========================================


Verdicts
========

``signoff run --release`` judges each level against the figures that
``runs/signoff.csv`` holds from R16 (tile and top) and R18 (ECO level):

=====================  ===================  ===================  ===================
Item                   ``dre_tile``         ``dre``              ``dre_blocks``
=====================  ===================  ===================  ===================
Verdict                SIGNOFF PASS, 28     SIGNOFF PASS, 30     SIGNOFF PASS, 31
                                                                 passed (2,660 s)
                       passed (827 s)       passed (3,423 s)
Record                 16 of 16 within 2%   17 of 17 within 2%   17 of 17 within 2%
Setup at SS            +17.7 ps             +5.4 ps              +5.9 ps
Hold at FF             +8.4 ps              +4.1 ps              +4.1 ps
Power, workload        9.18 mW at TT        194.95 mW            194.97 mW
Wire                   151,710 um           494,840 um           499,290 um
=====================  ===================  ===================  ===================

The tile's mutants check caught 29 of 30 and 18 of 20 in control, against
bars of 85% and 70%. Its three survivors are in ``dre_window_rf.sv`` line
82, ``dre_out_pack.sv`` line 126 and ``dre_tile_seq.sv`` line 270.

Repeatability
=============

``python3 flow/stage_checksums.py build`` in R19's checkout, against the
checksums that R16 recorded for its build E (release 1.0.1):

===================  ================  ==============================
Output               R19               R16 (E)
===================  ================  ==============================
tile ``1_synth.v``   d47378ebf66d3c6a  equal
tile ``cts.odb``     4a435cda424000ca  equal
tile ``route.odb``   4d3f705d3806476f  equal
tile ``final.odb``   c219b7bc2404470a  equal
tile ``final.def``   8ec75ea83d048f19  equal
tile ``final.v``     537762d8cd0010d1  equal
tile ``final.spef``  90a7b041dc2324e5  equal
tile ``final.gds``   338e73593d195d6e  equal
top ``1_synth.v``    bf4ff6ef5b7f247d  equal
top ``place.odb``    5c063e38c71010fe  equal
top ``cts.odb``      5405a0f325babd01  equal
top ``route.odb``    9911cf6a741d954e  differs (230939e01b0ffd9a)
top ``route.spef``   ba282c0754627842  equal
top ``eco.odb``      7ddefdbfed089aca  differs (38024292a6d6a058)
top ``final.odb``    90f4ff185ccaa74b  differs (3e0a0e89aaf75566)
top ``final.def``    88caa78057aa1738  equal
top ``final.v``      8fb5d386a02136b3  equal
top ``final.spef``   273c13cb87fca391  equal
top ``final.gds``    cc400a87f1d5337f  equal
===================  ================  ==============================

The tile is byte-identical to release 1.0.1's at every stage that R16
recorded. The top's final netlist, DEF, SPEF and GDS are too; its
databases from routing on differ, as between R16's two builds, in bytes
that no DEF shows.

The ECO level's figures equal R18's (setup +5.9 ps, hold +4.1 ps, 194.97
mW, 31 checks, goals 10 of 10, ``[frozen]`` with the same 47 exceptions).
R18 recorded no checksums of the ECO's outputs, so these are the first:
``final.def`` f4b4f02bc2b49f19, ``final.v`` 200cc1eb10a3a036,
``final.spef`` a3a4a4889561e33d, ``final.gds`` f96e49acff65d501 (under
``build/eco/dre/``).

Own checks
==========

Every own check passed, from ``build/signoff/steps.txt``:

========================================  ============  ============  ============
Check                                     ``dre_tile``  ``dre``       ECO level
========================================  ============  ============  ============
Scan shift through every chain            96 s          1,768 s       1,242 s
Four-state reset on the final netlists                  84 s          79 s
Floorplan, scan and Vt reports                          102 s         63 s
Timing and clock reports                                214 s         66 s
Flat timing                                             796 s         638 s
Views, then their check                                 199 s, 5 s    211 s, 4 s
``[frozen]`` exceptions against the ECO                               0 s
========================================  ============  ============  ============

The scan shift ran 17 chains at the top (2,860 shift cycles) and at the
ECO level (2,874). The ``[frozen]`` check found the ECO's report to remove
exactly the 47 cells that ``signoff/dre_blocks.toml`` names. The flat
timing at the top gives release 1.0.1's figures: setup +5.4 ps at SS, and
at FF hold +4.1 ps on the top, +12.1 ps inside the tiles and +12.4 ps
from tile outputs to the top.

Tile views without an output load
=================================

The tile's views were written a second time from R19's tile database
(``final.odb`` and ``final.spef``) with ``sdc/dre_tile_views.sdc`` as it
stands after release 1.1, which sets no output load. Every
clock-to-output entry of the tile's Liberty (648 arcs, 4,536 entries at
each corner) is faster than with the 5 fF of release 1.1's views:

======  ==========  ===========  ==========
Corner  Least (ps)  Median (ps)  Most (ps)
======  ==========  ===========  ==========
SS      12.3        23.8         33.7
FF      6.5         12.6         15.6
======  ==========  ===========  ==========

The top adds its own wires and pins to these tables, so with release
1.1's views every path from a tile output was timed 6.5 to 15.6 ps late
at FF: pessimistic for setup, optimistic for hold. Release 1.1's own flat
timing, which reads the tile's netlist and parasitics in place of its
views, gives +12.4 ps of hold at FF on paths from tile outputs (R16 and R19 alike), so no
hold miss is hidden in release 1.1. Its top and ECO level were not judged
again on the new views; the next layout is.

Still open
==========

- The top register spread, 63.3 ps at SS against the aim of 60, and two
  SRAMs' lead outside 60 +/- 15 ps, as in R16 and R18.
- Release 1.1's top and ECO level were judged on the tile's views with
  the 5 fF output load; the next layout is judged on the new ones.
- The top's databases from routing on differ between builds in bytes that
  no DEF shows, as since R15.
