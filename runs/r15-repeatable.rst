=============================================
R15: repeatable builds and the top's clock
=============================================

R15 is two clean builds of one commit, 91cb602, side by side on this
machine: C ran ``make release`` and D ran ``make tile-views top-final
views`` with the top on CPUs 7 to 14. Both were cloned into folders of
their own with an empty ``build/`` and started at 06:17. The tile ran on
six threads, the top on eight. Their final netlists, DEF, SPEF and GDS are
byte-identical at both levels. R15 also carries the top's new leaf and SRAM
clocking. It is not a release: hold at FF fell below release 1.0's figure,
and the release runs were not reached before the session ended.

Why two builds of one commit differed
=====================================

Two clean builds of commit f42ba13 were started side by side on this
machine (A and B below, each cloned into a folder of its own with an empty
``build/``, the tile on six threads). Their stage outputs were compared
with ``make checksums OTHER_BUILD=...`` (``flow/stage_checksums.py``) and
with R14's build of 6d0b206, whose flow stages are the same:

====================  ================  ================  ================
Tile                  output            A                 B
====================  ================  ================  ================
``1_synth.v``         d47378ebf66d3c6a  d47378ebf66d3c6a  d47378ebf66d3c6a
``2_floorplan.odb``   86e970af9149f591  86e970af9149f591  86e970af9149f591
``3_scan.odb``        bc83d26179ec62cd  bc83d26179ec62cd  bc83d26179ec62cd
``4_pdn.odb``         5dbce6319f824913  5dbce6319f824913  5dbce6319f824913
``5_global.odb``      6fb2922475b6f904  6fb2922475b6f904  6fb2922475b6f904
``place.odb``         acf71035cf13c699  acf71035cf13c699  acf71035cf13c699
``cts.odb``           4a435cda424000ca  e80f74e414b549d4  e80f74e414b549d4
====================  ================  ================  ================

A and B were stopped once they differed. Their clock tree stage logs are
equal line for line, run times aside, up to the mirroring step at the end
of the stage::

    A: [INFO DPL-0020] Mirrored 8585 instances
       [INFO DPL-0022] HPWL after           122822.9 u
    B: [INFO DPL-0020] Mirrored 8586 instances
       [INFO DPL-0022] HPWL after           122822.0 u

The stage was run again twice at six threads, stopped just before
``optimize_mirroring``, and the database saved: both saved databases were
byte-identical (092303d6...). Run on that database in fresh sessions, the
step mirrored 8,585 cells at 1, 4 and 8 threads and 8,586 at 2 and 6
threads, the same count in every session at a given count (14 sessions at
six threads, 9 at one). A session started with ``-threads 6`` that called
``set_thread_count 1`` before the step mirrored 8,586 cells, three times out
of three, so the step follows the thread count that the session starts
with. Inside the flow at six threads its result varied between 8,585 and
8,586 from the same input, so it depends on the threads' timing there too.
No source of the step is installed, so the cause inside it was not found
further. R13 and A took the 8,585 branch; R11, R14 and B the 8,586 one,
which is why a clean rebuild of f42ba13 can give R13's figures and not R14's.

The GDS files differed between builds of equal layouts in the time stamps
that KLayout writes, and each SPEF in its ``*DATE`` line.

The fix
-------

- ``flow/mirror.tcl`` runs ``optimize_mirroring`` in a session of its own,
  started with one thread, right after the tile's and the top's place and
  clock tree stages, and writes the stage's database again (4e86af5). A
  first attempt (229d582) called ``set_thread_count 1`` at the start of the
  next stage, and two clean builds then mirrored 8,586 and 8,585 cells in
  the tile's routing stage; it was stopped and replaced. The extra session
  takes about a second at the tile and at the top.
- The GDS is read and written again by ``flow/gds_rewrite.py`` without time
  stamps (KLayout's ``gds2_write_timestamps``). Its geometry is unchanged
  (KLayout's layout comparison of R14's tile GDS before and after: equal),
  and the rewrite takes 5 s for the tile.
- ``write_spef`` is followed by an edit that empties the ``*DATE`` line
  (91cb602); OpenSTA reads the result.

After the fix
=============

``make checksums OTHER_BUILD=...`` on C and D (a5495e9's script on the
two ``build/`` folders). The tile's ``handoff/`` copies are written by
``make views``, which only D ran:

===================  ================  ================
Tile output          C                 D
===================  ================  ================
``1_synth.v``        d47378ebf66d3c6a  d47378ebf66d3c6a
``place.odb``        acf71035cf13c699  acf71035cf13c699
``cts.odb``          4a435cda424000ca  4a435cda424000ca
``route.odb``        4d3f705d3806476f  4d3f705d3806476f
``final.odb``        c219b7bc2404470a  c219b7bc2404470a
``final.def``        8ec75ea83d048f19  8ec75ea83d048f19
``final.v``          537762d8cd0010d1  537762d8cd0010d1
``final.spef``       90a7b041dc2324e5  90a7b041dc2324e5
``final.gds``        338e73593d195d6e  338e73593d195d6e
``views/*.lib``      equal             equal
===================  ================  ================

===================  ================  ================
Top output           C                 D
===================  ================  ================
``1_synth.v``        bf4ff6ef5b7f247d  bf4ff6ef5b7f247d
``place.odb``        5c063e38c71010fe  5c063e38c71010fe
``cts.odb``          5405a0f325babd01  5405a0f325babd01
``route.odb``        230939e01b0ffd9a  df9f59c352db3062
``route.spef``       ba282c0754627842  ba282c0754627842
``eco.odb``          f0ba8b3beaf826ad  bd4b22d1634981ae
``final.odb``        ae992f06ece1654b  8fa5723b628c9439
``final.def``        9da96c9f13b711a2  9da96c9f13b711a2
``final.v``          b114183d9317fe03  b114183d9317fe03
``final.spef``       57037d68475fc909  57037d68475fc909
``final.gds``        8476151b5dc0c30d  8476151b5dc0c30d
===================  ================  ================

Every intermediate file is equal except the top's databases from routing
on. The two ``route.odb`` files differ in 755 bytes at two places, yet
written out as DEF they are byte-identical and their extractions are equal.
The bytes look like records of the router's pin access data, which no DEF
shows, but that was not confirmed. The ECO stage of both builds stopped
with DRT-1231 on the same pin (``u_collector.g_lane[1].g_entry[2].data[3]``
``$_DFF_P_/SE``) and finished in ``eco_retry.tcl`` in both, and the final
layouts are equal, so the difference did not reach any output. Open: the
top's databases themselves are not byte-identical.

The top's clock
===============

The clock tree stage now moves every leaf buffer whose farthest register
lies over 20 um away to the centre of its registers' box (42 moved, the
farthest register 39.3 um away before and 19.5 um after), and hangs each
SRAM on a delay chain of its own from the leaf of its half and column, with
a target taken from the registers in front of its inputs through the
bank's logic (a88082f).

==========================  ==================  ==================  ==================
Figure                      R13 outcome         R14                 R15
==========================  ==================  ==================  ==================
Clock slew, register pins   61.9 ps SS before   41.4 ps SS, 37.0    38.4 ps SS, 27.9
                            the swap, 59.8 TT   ps TT               ps TT
Hold at FF (sign-off)       +3.1 ps             +2.3 ps             +0.6 ps
Setup at SS (sign-off)      +18.7 ps            +13.9 ps            +5.2 ps
Register spread at SS       67.2 ps             59.2 ps             62.9 ps
SRAM lead at SS             22.4 to 91.2 ps     53.9 to 123.4 ps    40.9 to 66.8 ps,
                                                                    mean 55.0
Hold buffers (SRAM inputs)  1,896 (261)         1,862 (131)         2,132 (610)
==========================  ==================  ==================  ==================

The slew aim is met with margin. The worst register clock pin in the flow
is 38.4 ps at SS, against 61.9 ps on the widest collector leaf in the R13
outcome. Hold is not: the final stage found +0.6 ps at FF on a path inside
the collector (``u_collector.g_lane[1].write_select[3]`` into
``g_entry[2].data[20]``, an entry register whose leaf was moved), after its
hold swap of 7 cells, below release 1.0's +2.3 ps. Setup fell to +5.2 ps in
the flow (R14 +13.9 ps), on the collector's merge
(``last_grant[0]`` into ``merge_beat[41]``). The SRAM leads give 610 hold
buffers on the SRAM inputs against R14's 131: with every SRAM close to
60 ps at SS, the lead at FF is 28.5 to 45.0 ps, and the SRAMs that R14 had
far ahead (u_sram_13 at 123.4 ps) needed no buffers there.

SRAM lead
---------

Each SRAM's target, its arrival at the tree stage and its lead on the
final extraction, at SS in ps. R14's targets were all the mean of all
registers less 60 ps, since its search for the registers in front went
through buffers only and found none; R15 takes them through the logic.

============== ======= ======= ======= ======= ======== ======= ======= =======
SRAM           R14     R14     R14     R15     R15      R15     R15     R15
               target  tree    lead    target  tree     error   final   lead
============== ======= ======= ======= ======= ======== ======= ======= =======
``u_sram_0``   420.8   425.1   73.8    429.0   426.9    -2.1    389.0   60.9
``u_sram_1``   420.8   431.7   60.1    426.6   424.8    -1.8    387.3   60.7
``u_sram_2``   420.8   429.4   69.3    427.3   424.2    -3.1    390.9   59.7
``u_sram_3``   420.8   399.8   92.4    417.6   422.4    4.8     389.1   53.6
``u_sram_4``   420.8   432.3   76.9    436.4   446.3    9.9     409.1   44.4
``u_sram_5``   420.8   436.5   66.6    429.9   420.6    -9.3    381.0   66.8
``u_sram_6``   420.8   425.2   58.5    417.0   425.8    8.8     385.6   48.2
``u_sram_7``   420.8   427.6   63.0    421.9   422.8    0.9     381.6   58.4
``u_sram_8``   420.8   425.8   71.8    428.2   424.3    -3.9    386.7   62.1
``u_sram_9``   420.8   432.0   53.9    418.7   426.5    7.8     390.0   53.4
``u_sram_10``  420.8   429.7   64.8    424.8   421.7    -3.1    388.0   59.8
``u_sram_11``  420.8   400.3   73.9    417.6   424.2    6.6     392.4   46.2
``u_sram_12``  420.8   432.7   67.4    431.0   443.9    12.9    407.5   40.9
``u_sram_13``  420.8   362.6   123.4   424.8   422.4    -2.4    383.1   57.1
``u_sram_14``  420.8   424.7   60.6    417.3   423.1    5.8     383.0   50.3
``u_sram_15``  420.8   426.0   69.5    429.8   424.6    -5.2    384.6   57.6
============== ======= ======= ======= ======= ======== ======= ======= =======

The error now comes in at the tree stage, where a chain is a whole number
of 26 ps stages and lands within -9.3 to +12.9 ps of its target, and after
it, where the leads fall by about 5 ps on average to the final extraction.
The two SRAMs outside 60 +/- 15 ps (``u_sram_4`` at 44.4 ps and
``u_sram_12`` at 40.9 ps) are the two that got an eighth stage and the
largest late error at the tree stage. A finer last stage is the next fix.

Sign-off and own checks
=======================

The sign-off ran in C's ``make release`` on six threads beside the own
checks.
At ``dre_tile`` it ended in SIGNOFF PASS (777 s), with the
tile's figures of the R13 outcome (setup +17.7 ps at SS, hold +8.4 ps at FF
in shift mode, clock slew 23.0 ps at TT, drop 0.35%, 9.18 mW, 20,821
cells). At ``dre``, every other group passed, DRC among them, except
``electrical``::

    FAIL  electrical   11 of 13 items passed, 278 s
          fail slew/func/SS: 1 pins over; worst u_bank_9.sram_wdata[103]$_DFF_P_/D 0.3208 ns (at most 0.32)

The top's run ended in ``SIGNOFF FAIL dre (not signed off): 28 passed;
failed: electrical`` (DRC passed, 3 of 3 items), on one data pin 0.8 ps
over the slew limit, a net of the bank front-end that the new SRAM hold
buffers lengthen. ``make release`` therefore ran no release runs. From the run's
timing files: setup +5.2 ps at SS and hold +0.6 ps at FF in both modes,
and a register clock slew of at most 27.9 ps at TT
(``u_collector.g_lane[0].g_entry[2].data[11]``), 38.4 ps at SS
(``u_sram_12``'s clock pin). The own checks that had ended passed: scan
shift through 4 and 17 chains, the four-state reset, the layout, timing
and flat reports (flat timing +5.2 ps setup, +0.6 ps hold), the views and
their check.

What the next run needs: hold at FF back above +2.3 ps and the slew of
``u_bank_9.sram_wdata[103]`` under 320 ps, both tied to the SRAM inputs'
hold buffers (610); a finer SRAM lead, or a lead aimed at FF, would take
most of them away.

Timeline of C: the tile from 06:17 to its views at 07:18 (routing 54 min),
the top from 07:18 to its final database at 10:02 (routing 62 min, the ECO
39 min until DRT-1231 and its retry 51 min), the recorded sign-off from 10:02. D ran
beside it all the way, so both took longer than a build alone (R14: tile
63 min, top 1 h 52 min).

.. image:: pictures/r15-top-route.png
   :width: 700
