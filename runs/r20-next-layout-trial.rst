=====================================
R20: a trial layout of the next RTL
=====================================

R20 builds the top from the RTL after release 1.1 (``BLOCKS`` in
``rtl/``, the feeder's and the register port's mends) with the flow at
commit a1dccdc, against the tile's views written without an output load.
It is a trial, not a sign-off: it ran at idle priority beside R19's
``make release`` in the checkout's own ``build/``, whose tile was a copy of
R19's tile build (every tile stage stamp matched, so only the views were
written again). It was started at commit 116eea2 and restarted at a1dccdc
after the first placement.

The transfer flop of ``BLOCKS``
================================

The first start placed the new ``u_block_count.last_transfer`` flop in
the north-west clock region (``clk_region_n0``), where the count and the
register block also stand, far from the ``out_ready`` pin on the east
edge. ``out_ready`` arrives 610 ps into the
cycle, and the path to the flop needed four long buffers:

::

   Startpoint: out_ready (input port clocked by clk)
   Endpoint: u_block_count.last_transfer$_DFF_P_
        1   18.2   22.5   68.8 1425.7 ^ place2599/Y (BUFx12f_ASAP7_75t_L)
                79.3   25.0 1450.7 ^ u_block_count.last_transfer$_DFF_P_/D
                            -132.4   slack (VIOLATED)

It was the only failing path after the clock tree (setup WNS and TNS
-132.4 ps at SS). Release 1.1's ECO had placed this flop beside the
collector's ``out_last``. ``flow/top/place.tcl`` now holds it with the
collector's output and skid flops beside ``out_ready`` during global
placement (48 flops in 12 rows). The restart placed it at x 447 um,
y 116 um, beside ``u_collector.out_valid``, while the count stayed in the
north-west corner (x 8 to 19 um, y 219 to 225 um).

Stage figures
=============

From the flow's own reports, at SS with 5% OCV unless stated; R19's top
(release 1.0.1's layout, rebuilt) at the same stages for comparison:

===============================  ======================  ======================
Stage, figure                    R20 (next RTL)          R19 (release 1.0.1)
===============================  ======================  ======================
Placement, worst slack           +18.9 ps                +56.1 ps
Placement, cells and scan flops  17,208 and 6,585        17,098 and 6,567
Clock tree, setup                -25.1 ps (TNS -89.4)    +0.3 ps
Clock tree, hold at FF           +3.9 ps                 +9.9 ps
Clock tree, register spread      42.0 ps                 52.4 ps
Clock tree, SRAM lead            54.3 ps                 57.1 ps
Global route, repaired setup     +0.5 ps                 -25.3 ps (TNS -71.0)
Global route, repaired hold FF   +8.3 ps                 -1.6 ps
Global route, register spread    45.9 ps                 66.6 ps
Detailed routing                 0 violations, 4,054 s   0 violations, 4,294 s
Extracted, before the ECO stage  setup +8.7 ps, hold     setup -14.4 ps, hold
                                 at FF -4.4 ps (TNS      at FF -2.1 ps (TNS
                                 -18.9)                  -3.8)
===============================  ======================  ======================

After the clock tree, the worst paths were the new enable from
``last_transfer`` across the die to the count (``blocks[15]``, -25.1 ps)
and ``out_ready`` into the collector's output flops (-6.8 ps), whose block
of held flops grew by one. Both were repaired after global routing, where
the worst setup was +0.5 ps. The ECO stage then works on the extracted
figures, as in every top build: release 1.0.1's closed from -14.4 ps and
-2.1 ps to +5.4 ps and +4.1 ps.

Still open
==========

R20 did not reach a final database. Its ECO stage met DRT-1231 on a scan
enable pin (``u_collector.g_lane[6].g_entry[5].data[30]``), as release
1.0.1's top does on another one, and its second routing session
(``eco_retry.tcl``) was killed by the kernel's out-of-memory killer at
15:43, while R19's ECO level was built beside it. R20's processes had been
given the highest OOM score for that case, so that R19 went on. Nothing
after the extracted figures above was measured: not the ECO stage's
repair, the final stage, the sign-off, equivalence, gate-level
simulation, scan or flat timing of the next RTL's layout.

That layout comes from ``make signoff`` in a clean checkout, which builds
the tile and the top at fixed thread counts and so repeats R20's stages
up to the ECO stage.
