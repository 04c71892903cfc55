===========================
R05: the top's clock tree
===========================

The top of R02 was taken through ``make top-cts`` (four threads) at commit 36f66ca, with the
routed tile's views of R04. The SRAM and tile clock pins were taken off the
clock net before the tree was built and hung on the register tree after it,
each on a tap chosen for its planned arrival. Setup repair followed with
the SDC read again, and hold repair with the SS and FF corners loaded.

Results
=======

Clock arrivals at SS (the tile's registers count the tile's own insertion
from its view):

=====================  =====  =======  =======  =======  ========
Sinks                  Pins   Min ps   Mean ps  Max ps   Spread
=====================  =====  =======  =======  =======  ========
Top registers          6,527  300.5    405.0    477.2    176.7
SRAM clock pins        16     338.4    372.9    402.5    64.1
Tile clock pins        8      229.0    291.5    381.8    152.8
Tile registers         8      396.7    459.2    549.5    152.8
=====================  =====  =======  =======  =======  ========

The SRAM clock pins lead the mean of the top registers by 32.1 ps against
the planned 60 ps (DR-7), and the tiles' registers trail it by 54.2 ps.

================================  ================
Figure                            After the tree
================================  ================
Setup WNS / TNS at SS             +1.7 ps / 0
Hold WNS at FF                    +0.8 ps
Placed cells                      20,559
Clock-tree cells                  1,527
Hold buffers                      2,949
================================  ================

The worst setup path is ``out_ready`` into ``u_collector.out_data[33]``,
and the worst hold paths are the bank fronts' write data into the SRAMs
(``u_bank_11.sram_wdata[109]`` into ``u_sram_11``, +0.8 ps at FF).

Diagnosis
=========

The tree misses the plan. Its spread of 177 ps over the top registers is
far wider than the 30 ps within which registers on port paths must lie of
their mean, and the tiles' spread of 153 ps comes from tile clock pins that hang on taps
150 ps apart. The SRAM lead of 32 ps gave the write paths only part of the
hold margin that DR-7 plans, so hold repair still inserted 2,949 buffers.
The next tree needs one balanced trunk along the spine with the tiles and
SRAMs on taps of known arrival, before any routing is judged.

What was not run
================

Routing of this tree was started, but no routed top database existed when
this record was written. The top has no stitched scan chains, no IR
analysis and no sign-off run yet.
