==============================================================
R09: bank read timing, mutant survivors and testbench clean-up
==============================================================

These runs check the testbench after the RTL change that connects the
tiles' scan chains (commit 1f1ffdc). Each level was run with ``signoff run
--only lock,design,bench,coverage,mutants`` on two to four cores, before the
testbench changes and after each of them. The run folders are under
``build/h_bench9/``.

=========  ===========================  =======================================
Run        Testbench                    Folders
=========  ===========================  =======================================
before     commit 1f1ffdc               ``so_top``, ``so_tile``
xack test  commit 133bf40               ``so_top2``, ``so_tile2``
final      commit f41663a               ``so_top3``, ``so_tile3``
=========  ===========================  =======================================

Bank read timing
================

The specification plans a bank read of three cycles from the tile's address
register to its capture register, against a bound of five. The interface
gives the exact timing: a request that the tile launches at edge E is read
by the SRAM at E+2 and captured by the tile at E+3.

A monitor in ``tb/dre_tb_bank_reads.sv`` now checks every bank read of every
tile. It is bound into ``dre_bank_port`` (address registers and capture
registers) and into the SRAM model, which records each word as it is read.
For each request the monitor finds the SRAM read of that address and the
cycle in which the capture register holds that word. A read that is not
captured within five cycles fails, and so does one captured in any cycle but
E+3. Requests within eight cycles of a tile reset are counted but not judged,
because the top's front-end registers enter and leave reset a few cycles
apart from the tile.

The monitor is not part of the sign-off bench. The design check refuses a
bench that binds inside the design. With the binds in ``tb/dre_tb.sv`` it
reported:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 6 s
           fail bench/inside: 3 places where the bench reaches inside the
           design: tb/dre_tb.sv:1852 bind fakeram_256x128, tb/dre_tb.sv:1859
           bind dre_bank_port, tb/dre_tb.sv:1868 bind dre_bank_port

The binds therefore sit in a file that ``design.json`` does not list, and
``tb/bank_reads.sh`` compiles the bench with it, runs five bench tests and
then the bad input. The counters live in ``dre_tb_board``, so the sign-off
bench builds unchanged and prints no bank line. With
``+bank_view_delay=1`` the monitor sees the capture register one cycle late,
which stands for a read of four cycles:

.. code-block:: text

   bank_reads: workload, 44800 bank reads captured 3 cycles after their request, 0 near a reset not judged
   bank_reads: random, 28672 bank reads captured 3 cycles after their request, 0 near a reset not judged
   bank_reads: stall, 64512 bank reads captured 3 cycles after their request, 0 near a reset not judged
   bank_reads: banks, 32256 bank reads captured 3 cycles after their request, 0 near a reset not judged
   bank_reads: reset, 27324 bank reads captured 3 cycles after their request, 18 near a reset not judged
   bank_reads: late view caught, BENCH FAIL bank 0: word 0 requested at edge 729 reached the capture register after 4 cycles, not 3 (691935)
   bank_reads: PASS

With ``+bank_view_delay=3`` the same workload run fails past the bound:
``BENCH FAIL bank 0: word 0 requested at edge 729 is not in the capture
register within 5 cycles``.

The script is not yet called by ``tests/run_all.sh``, so CI does not run it.
It was run by hand at commit f41663a, with its logs in
``build/h_bench9/bank_reads``.

Mutants
=======

The draw at both levels is the same in every run. Before the changes, one
mutant survived at the top and three at the tile:

============  ================================================  ============================
Level         Mutant                                            Outcome
============  ================================================  ============================
``dre``       8: ``u_cfg_regs.xack`` inverted on its hold path  caught by ``+test=malformed``
``dre_tile``  8: bit 1 of the left pixel of column pair 31      equivalent at the top's ports
``dre_tile``  94: ``col_*`` loaded in every cycle               equivalent at the top's ports
``dre_tile``  102: ``decided_ahead_q`` stuck at 1               equivalent at the top's ports
============  ================================================  ============================

The bars and coverage, from ``report.json`` of each run:

============  ================  =============  =============
Level         Figure            Before         Final
============  ================  =============  =============
``dre``       mutants, all      29 of 30       30 of 30
``dre``       mutants, control  20 of 20       20 of 20
``dre``       lines, branches   99.7%, 99.3%   99.7%, 99.3%
``dre_tile``  mutants, all      29 of 30       29 of 30
``dre_tile``  mutants, control  18 of 20       18 of 20
``dre_tile``  lines, branches   99.5%, 98.8%   99.5%, 98.8%
============  ================  =============  =============

The bars are 26 of 30 and 14 of 20. The eleven runs of the bench take 16.9 s
of simulation at the top and 16.2 s at the tile in the final runs, within the
40 s that the sign-off allows.

The ``xack`` mutant inverts the value that ``xack`` holds while the
synchronized request stays high. ``xack`` then toggles, and the clk side
performs the held request again every second cycle until the request falls,
about 15 clk cycles after the first time. A repeated write of the same data
changes nothing, except for ``ERRORS``: each repeat clears the count again.
``+test=malformed`` now drops a block 4 to 8 clk cycles after ``xreq`` rises
during an ``ERRORS`` write, when the write has been performed once. The
count must keep that drop and read 1. On a scratch copy of the RTL with the
inverted hold path, all five reads return 0, at each of twelve seeds. The
drawn mutant is caught in ``so_top2``.

The three tile survivors change nothing that reaches the top's ports, which
are all that the bench can see:

- Mutant 8 clears bit 1 of u(r, 61) where lane a reads it as the left
  neighbour of column 62. Loaded iterates are luma x 4, so the bit is 0 in
  iteration 1. From iteration 2 on only the update of column 62 can change,
  and a change moves one column per iteration, so it reaches column 60 by
  the end of iteration 4. The crop keeps columns 4 to 59, at every legal
  width. The tile's bank write port shows the difference in iterations 2
  and 3, but the top does not bring that port out.
- Mutant 94 loads ``col_first``, ``col_last`` and ``col_data`` also in
  cycles with ``col_valid`` at 0. In every cycle with ``col_valid`` at 1 they
  hold what the original loads, and the collector stores ``col_*`` only with
  ``col_valid``.
- Mutant 102 lets the tile read ahead after the last row of an iteration.
  The extra words are written into the slot of the row above, after its last
  read, and the next iteration's preload rewrites the window before any read.
  The extra reads go to the bank that the iteration owns, and nothing uses
  their data.

Each of these was also applied by hand to a scratch copy of the RTL, and all
eleven bench runs passed on each. A bench of the tile's own that compares
the bank write words with the reference model's iterations would catch
mutant 8, and one that checks ``col_*`` and the bank pins in every cycle
would catch the other two.

Testbench duplicates
====================

``duplicates --repo /work/main --most 60`` listed these pairs in ``tb/``,
each now folded:

================================================  ========================================
Pair                                              Fold
================================================  ========================================
reset pulse by kind, in ``sweep_step``,           ``reset_pulse`` and ``reset_into_transfer``
``sweep_read_step`` and ``test_minreset``
the two ``cfg_ack`` watchers of                   ``watch_ack_low``, one per clock
``access_in_long_reset``
THRESHOLD read against one or two values          ``expect_threshold``
(five places)
register read once the input is idle              ``read_when_idle``
saturation in the reference model (three places)  ``saturate``
================================================  ========================================

Every run of the folded bench prints the same block, beat, transfer and drop
counts as the bench before the fold, and no check was removed. The messages
of the THRESHOLD and ``cfg_ack`` checks are worded differently.

A later fold (commit 98d355b) took the rest. The traffic set-up and the
block loops of the tests became ``set_traffic``, ``send_blocks`` and
``new_block``, both monitors' reset counting ``count_reset``, the settings
read-back ``read_settings`` and the case-file mismatch checks ``fail_case``.
The ports and the ``dre`` instance of ``tb/dre_tb.sv`` and
``tests/reset_x/reset_x_tb.sv`` are now in ``tb/dre_tb_dut.svh``, which both
benches include from the project's root, and each bench declares
``out_ready`` with its own start value. The seven flop wrappers of
``tests/scan/flop_delay.sv`` became two macros. The bench logs of all 11
runs at both levels are the same line for line, and coverage and mutants are
unchanged (dre 700/702 lines, 280/282 branches, 30/30 mutants; dre_tile
431/433, 166/168, 29/30). The reset, scan shift and bank read checks pass
and still fail on their damaged inputs, and the tile's gate-level
simulation passes with the include (22 of 22). The tool still pairs the
clk and cfg_clk monitors' variable declarations and the openings of two
tests that set different traffic, which are not repeated logic.

Sustained workload
==================

The workload run prints, at both levels and in every run of this record:

.. code-block:: text

   FIGURE tile_cycles 3629
   FIGURE output_pixels_per_clock 2.6250

=================================  ========  ===============
Figure                             Measured  Specification
=================================  ========  ===============
``bench_tile_cycles``              3,629     at most 4,300
``bench_output_pixels_per_clock``  2.625     at least 2.5
=================================  ========  ===============

The tile cycles are counted from the acceptance of a block's last input beat
to its last output beat, so they bound the tile's own time from above. The
worst block of the run takes 671 cycles (16%) less than 4,300.

Scan outputs
============

The testbench never read ``scan_out``, so the scan change needed no bench
change. The tiles still tie their ``scan_out`` to 0 in the RTL, and the top
only passes them through, so ``scan_out`` stays 0 in RTL simulation as the
interface states.

Not checked
===========

- Gate-level simulation was not run. The folds do not change what the bench
  drives or checks, and the bank monitor is not compiled there.
- The bank monitor runs only where ``tb/bank_reads.sh`` is called, by hand
  for now.
- The three tile survivors stay survivors in the sign-off report. The tile's
  mutant bars are met without them.
