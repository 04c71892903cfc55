========================================
R11: tile rebuilt with scan_en's timing
========================================

The tile's flow timed ``scan_en`` against one 941 ps cycle with the
interface's 450 ps input budget. Its tree to the 4,390 scan flops and 24
clock gates could not meet that, so every repair chased it and R07 left 46
flow endpoints failing on it, none of which a sign-off mode times:
functional mode holds ``scan_en`` at 0 and shift mode times it at 10 ns.
The flow SDC now gives ``scan_en`` the shift mode's period by
``set_max_delay 10000 -from [get_ports scan_en]``, with its hold budget
unchanged. The tile was rebuilt from synthesis with ``make tile-views``
(six threads on CPUs 8 to 13) at commit 90667d7, with the RTL and the
scripts of R07, in 48 minutes.

.. image:: pictures/r11-tile-final.png
   :width: 600

Flow results
============

====================  ===============  ==============  ===============  ================
Stage                 Setup WNS / TNS  Hold WNS at SS  Setup WNS at FF  Hold WNS at FF
                      at SS (ps)       (ps)            (ps)             (ps)
====================  ===============  ==============  ===============  ================
After the tree        +45.9 / 0        +28.0           +211.1           +13.2
Global route          +11.5 / 0        +28.0           +215.7           +11.9
Repair and re-route   +11.6 / 0        +29.3           +214.0           +14.2
Final, extracted      +22.4 / 0        +19.2           +215.3           +7.6
====================  ===============  ==============  ===============  ================

Against R07, global routing starts with no failing endpoint (R07: -10.8 ps,
-277 ps in all, on ``scan_en``), and the ``scan_en`` net has 183 buffers in
place of 336. Its deepest path still passes 18 buffers, most of them hold
buffers that keep its hold budget at FF. The tile has 20,817 cells (R07:
21,071). Global routing had no overflow and detailed routing ended with no
marker. The pins are where R07 had them, shape for shape, so the top reads
the same abstract.

Sign-off
========

``signoff run signoff/dre_tile.toml --record`` on the final database ended
in SIGNOFF PASS (27 checks passed, the rest not applicable). Its figures
replace R07's in ``runs/signoff.csv``.

=============================  ===============================  ===============
Figure                         R11                              R07
=============================  ===============================  ===============
Setup slack, func, SS          +22.4 ps                         +16.7 ps
Hold slack, FF                 +11.5 ps func, +8.7 ps shift     +11.5 ps
Clock latency, skew at SS      193.6 ps, 27.3 ps                192.6, 28.3 ps
Port skew                      13.9 ps                          16.2 ps
Clock slew                     22.1 ps                          22.7 ps
Cells, utilization             20,817, 61.8%                    21,071, 62.5%
Die area                       5,784.6 um2, goal 5,850 um2      5,784.6 um2
Wire length                    151,619 um, 257,922 vias         153,170 um
Power at TT                    9.19 mW (clock 2.99 mW)          9.20 mW
Static drop                    0.35% (2.45 mV), limit 0.5%      0.34%
DRC                            0 markers in 36 of 70 windows    0 markers
Coverage                       99.5% of lines, 98.8% branches   the same
Mutants caught                 96.7%, 90.0% in control logic    the same
=============================  ===============================  ===============

The DRC deck ran on 36 of the die's 70 windows, which sign-off draws; no
other ``--seed`` was run. Hold in shift mode at FF is 8.7 ps against R07's
11.5 ps. The flow repairs hold with 15 ps of margin and read 7.6 ps at FF
on its final database, so the rebuilt tile keeps less hold than R07 did;
the path was not traced further.

Own checks
==========

On the final database (``runs/reports/dre_tile/``): the tree reaches the
registers at 193.6 ps mean with a 27.3 ps spread at SS (140.3 and 17.7 ps
at TT, 111.1 and 13.5 ps at FF), within the plan's 200 and 30 ps at every
corner. The register file's 6,223 cells lie inside their fence, from
(7.992, 24.570) to (85.266, 57.780) um. Its worst read path has +337.4 ps
of setup slack at SS, +503.8 ps at TT and +602.4 ps at FF, and +33.5 ps of
hold at FF. The scan shift simulation passes through all four chains of
the final netlist (1,098 flops at most).
