=======================================
R01: first synthesis and tile placement
=======================================

The tile was synthesized alone from the RTL of commit 69d5690 at
``BLOCK_WIDTH`` 64 and placed with ``make tile-place`` (four threads), with
scan flops swapped in and stitched by location into four chains.

.. image:: pictures/r01-tile-place.png
   :width: 600

The register file (blue cells inside the red fence) sits in the north part
of the tile, and the lanes, sequencer and port registers lie between it and
the pin edge in the south.

Results
=======

==============================  ===================  =====================
Figure                          Synthesis            Detailed placement
==============================  ===================  =====================
Cells (taps excluded)           15,606               16,199
Flip-flops                      4,390                4,390 (all SDFH)
Clock gates                     24                   24
Cell area                       2,483 um2            2,937 um2
Utilization                     52% planned          53.8%
SLVT cells                      none                 12 (0.1%)
Worst setup slack               not timed            +0.1 ps
Register-to-register slack      not timed            +64.2 ps
Register-file read slack        not timed            +404.9 ps
Scan chains                     none                 1,098, 1,098, 1,098,
                                                     1,096 flops
==============================  ===================  =====================

The die is 93.15 x 62.10 um (a ratio of 1.50) with all 604 signal pins on
the south edge. The register-file fence is (7.94, 24.57) to (85.27, 57.78)
um and holds its 6,223 cells.

The worst endpoint is ``scan_en`` into the SE pins of the 4,390 scan flops
and the 24 clock gates. It is timed as a 450 ps input because the flow's SDC
leaves ``scan_en`` free, and the repair's buffer tree meets it with no
margin. The worst register-to-register path runs from ``result_pair[3]``
through the lane's final carry chain into ``u_lane_b.total_sum_q[5]``::

    result_pair[3]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)      76.2
    ...
    _21117_/Y (MAJx2_ASAP7_75t_L)                          695.0
    u_lane_b.total_sum_q[5]$_DFF_P_/D                      820.8
    data required time                                     885.0
    slack (MET)                                             64.2

The register-file read path, from ``u_window.pair_select_side[42]`` to
``u_window.center_pixels[8]``, has 404.9 ps to spare, so the one-hot
replicated selects leave the read well inside the cycle at placement.

What was not run
================

Clock tree, hold repair, routing and the FF corner were not run, so the hold
column of the run table is empty. The register-file read slack is reported
at SS only. The placed timing uses placement parasitics and ideal clocks.
