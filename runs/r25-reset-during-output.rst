===============================================
R25: the reset run with rst_n during an output
===============================================

Commit 142b7b2 adds a step to the bench's reset run (``+test=reset``):
``rst_n`` falls once a tile has sent beat 100 of the 336 beats of a block
at the ports, and the run goes on until that tile has sent a whole block
again, each beat checked for ``out_first`` and ``out_last``. The same
commit adds ``tests/bench_damage.sh``, which builds the top bench on the
RTL and on a copy whose output beat count (``rtl/dre_out_pack.sv``) has no
reset, and requires the reset run to pass on the first and fail on the
second. The RTL, the constraints and the flow are those of release 1.2.

R25 checks that the longer reset run passes where the sign-off runs the
bench on gates, and that the layouts of release 1.2 come out again on
this machine. It is a partial run: the top was not built to its final
database.

How the run went
================

A CI trial of 142b7b2 ran first, on a clean clone with an empty ``HOME``
(20:02 to 20:40): 19 passed, 0 failed. ``bench_damage`` passed in 144 s:

::

   bench_damage: beat_count, rtl/dre_out_pack.sv line 136: 'beat_count_q <= '0;' becomes ';'
   bench_damage: beat_count, +test=reset +seed=7 passes on the RTL
   bench_damage: beat_count caught, BENCH FAIL tile 0 block 27 beat 0: out_first is 0 (cycle 30253, 28467432)

The same script on the bench of commit 2c0c706, before the new step,
ended with ``+test=reset +seed=7 does not fail on the damaged copy``
and ``bench_damage: FAIL``.

``make signoff`` of 142b7b2 started at 20:02 in a clean clone with
``build/`` a link to an empty folder, beside the CI trial during its first
38 minutes. This machine is slower than the one of R23: the tile's
detailed routing took 5,859 s, and the tile to its views 6,735 s against
R23's 3,015 s. At that rate the top and its sign-off would have ended
after the time left for the run, so the run was stopped at 22:34, with the
top in detailed routing. The top's gate-level simulation was then run on
its synthesized netlist alone.

=========  ================================================  ==========================================
Time       Step                                              Outcome
=========  ================================================  ==========================================
20:02      the tile to its views                             done at 21:54 (6,735 s)
21:54      ``signoff run --record`` at ``dre_tile`` and      SIGNOFF PASS (1,492 s); scan passed (78 s)
           the tile's scan shift, beside the top's build
21:54      the top to its final database                     stopped at 22:34 in detailed routing
22:35      ``signoff run signoff/dre.toml --only gatesim``   12 of 13 items passed (79 s): every run on
           with its own ``--out``                            the synthesized netlist; the final netlist
                                                             failed, since there is no final database
=========  ================================================  ==========================================

The tile
========

The tile's ``1_synth.v`` (d47378ebf66d3c6a) and ``final.gds``
(338e73593d195d6e) equal R23's, the two stages whose checksums R23's
record gives, so the tile is release 1.2's (and release 1.1's) layout.

``signoff run --record`` at ``dre_tile``: SIGNOFF PASS, 26 checks passed;
``lock`` is not applicable in a clone with no locked limits beside it, and
``record`` wrote its figures without comparing them. Setup +17.7 ps at SS,
hold +8.4 ps at FF, 22,670 timed endpoints, as in R23. The bench passed
its 11 runs with the tile as ``dre_tb.dut.u_tile_0``, and ``gatesim`` its
22 items: every run on the synthesized and the final netlist, each from
three random starts and from all ones, the new reset step included.
``mutants`` passed both draws: 29 of 30, and 17 of 20 in control logic
(bars 26 and 14). R23 caught 18 of 20 in control logic. The new survivor,
mutant 109, sets ``hold_q`` of ``rtl/dre_out_pack.sv`` to 1 in reset, so
that ``half_q`` loads during reset. It survives on this machine at commit
2c0c706 too (``signoff run --only design,bench,coverage,mutants`` at the
tile, with its own ``--out``), so the new bench step does not cause it.
R23, on the machine of its session, did not list it; the cause of the
difference was not looked into. By
reasoning, no output can show it: ``half_q`` has no reset and is read only
by a push, and a push of pair 1 or 3 comes only after a hold of pair 0 or
2 in the same crop, which loads ``half_q`` again. Mutants 8, 94 and 102
are the survivors that R09 explains. Power is 9.174 mW; the figure that
``runs/signoff.csv`` holds, from R21, is 9.183 mW. R25's clone rewrote
that row; the change was not taken into the project.

The top
=======

The top's ``1_synth.v`` equals R23's (e3e9ba39d32f610a). The run stopped
before the top's final database, so the top's sign-off at 142b7b2 was not
run. The checks of that sign-off that the bench change can move are
``bench``, ``coverage`` and ``mutants``, which the CI trial ran and
passed (RTL simulation 37.0 s of the 40 allowed), and ``gatesim``. Of
``gatesim``, the 12 runs passed on the synthesized netlist from three
random starts and from all ones; the reset run on each printed

::

   reset: rst_n after beat 100 of 336 of a block on tile 0
   reset: blocks of tile 0 checked whole after the rst_n during its output: 1

The 12 runs on the final netlist were not run. The layout, the
constraints and the flow are unchanged from R23, whose top passed its
sign-off on the bench before this step.
