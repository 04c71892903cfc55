==================================
R07: tile rebuilt and signed off
==================================

The first full ``signoff run`` on the routed tile of R04 failed one check:
the DRC deck found 51 ``V1.S.3`` markers (corner-to-corner spacing of two
V1 cuts) in 36 of the die's 70 windows, where the router's signal vias met
the stacked vias from the M1 rails to the M5 straps. Everything else passed.
The tile's grid now has M2 rails over the M1 rails, joined by V1 along the
rails as in the kit's stock grid, and the hold margin of the repairs rose
from 10 to 15 ps, because R04 left 4.9 ps of hold at FF and flat timing is
expected to read a few picoseconds worse inside a block. The tile was taken
again from the grid through ``make tile-views`` (six threads) at commit
8de3e3c, with the RTL of R01.

.. image:: pictures/r07-tile-final.png
   :width: 600

Flow results
============

====================  ===============  ==============  ===============  ================
Stage                 Setup WNS / TNS  Hold WNS at SS  Setup WNS at FF  Hold WNS at FF
                      at SS (ps)       (ps)            (ps)             (ps)
====================  ===============  ==============  ===============  ================
Global route          -10.8 / -277     +24.0           +121.1           +12.6
Repair and re-route   -7.5 / -113      +28.9           +125.4           +11.5
Final, extracted      +1.7 / 0         +21.1           +128.5           +11.4
====================  ===============  ==============  ===============  ================

Hold repair after the tree needed more than the default 20% of buffers at
15 ps of margin (RSZ-0060), mostly on the scan paths, so both repairs now
allow 30%. The tile has 21,071 cells, 3,917 of them hold buffers after the
tree. Global routing had no overflow, and detailed routing took 46 minutes
with no marker.

Sign-off
========

``signoff run signoff/dre_tile.toml --record`` on the final database ended
in SIGNOFF PASS (26 checks passed, the rest not applicable). Its first
figures are in ``runs/signoff.csv``.

=============================  ========================================
Figure                         Sign-off
=============================  ========================================
Setup slack, func, SS          +16.7 ps
Hold slack, func, FF           +11.5 ps (shift mode the same)
Clock latency, skew at SS      192.6 ps, 28.3 ps
Port skew                      16.2 ps
Clock slew                     22.7 ps
Timed endpoints                22,670
Cells, utilization             21,071, 62.5%
Wire length                    153,170 um, 259,637 vias
Power at TT                    9.20 mW (clock 2.99 mW)
Static drop                    0.34% (2.35 mV), limit 1.0%
DRC                            0 markers in 36 of 70 windows
Coverage                       99.5% of lines, 98.8% of branches
Mutants caught                 96.7%, 90.0% in control logic
=============================  ========================================

The DRC deck ran on 36 of the die's 70 windows, which sign-off draws;
another ``--seed`` draws others, and none was run here.

Own reports
===========

``make reports-timing`` and the layout reports on the final database
(``runs/reports/dre_tile/``): the tree reaches the registers at 192.6 ps
mean with a 28.3 ps spread at SS (139.6 and 19.7 ps at TT, 110.7 and 15.0
ps at FF), within the plan's 200 and 30 ps at every corner. The register
file's 6,223 cells lie inside its fence, (7.938, 24.570) to (85.266,
57.780) um. Its worst read path has +349.1 ps of setup slack at SS, +515.1
ps at TT and +612.4 ps at FF, and +32.4 ps of hold at FF. SLVT cells are
2.0% of 21,071. The die is 93.15 x 62.10 um (2:3), with all 604 signal pins
on the spine edge.
