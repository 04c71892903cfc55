==========================================
R03: testbench, mutants and the CI checks
==========================================

These runs hold the RTL to the specification and the flow's CI checks to
their bad inputs. They were made with ``signoff run --only
lock,design,bench,mutants`` at both levels (three to four cores each) and by
hand where named.

Testbench
=========

All eleven runs pass on the RTL at both levels (the tile is tested where it
stands, in all eight copies). The workload run prints:

=================================  ==========  ===============
Figure                             Measured    Specification
=================================  ==========  ===============
``bench_tile_cycles``              3,629       at most 4,300
``bench_output_pixels_per_clock``  2.625       at least 2.5
=================================  ==========  ===============

The tile cycles are measured from the acceptance of a block's last input
beat, because the start of iteration 1 is not visible at the ports. The
figure is therefore an upper bound. The runs also pass at widths 48 and 56
from a copy of ``dre_pkg`` (2,747 and 3,183 tile cycles, 2.50 and 2.57
pixels per clock), which was run by hand and is not part of CI.

Mutants
=======

The first mutant runs (at commit ed388d1) passed the bars at both levels
and left these survivors:

============  ===================================================  ==============================
Level         Mutant                                               Outcome
============  ===================================================  ==============================
``dre``       ``u_cfg_regs.xack`` inverted                         survives, see below
``dre``       the tile takes the pending block's step select       caught after the change below
              while it runs the current block
``dre_tile``  bit 1 of one register-file side select stuck at 0    survives, see below
``dre_tile``  the col_* data registers load while no beat is sent  survives, see below
``dre_tile``  the read-ahead decision stuck at 1                   survives, see below
============  ===================================================  ==============================

The testbench then got four directed checks (commit d52ef17). A read of ID
after a read of GEOMETRY is now swept against every reset over every cycle
of the transfer. A clk side that raises its acknowledge during its own
reset then returns the stale 2040 in place of d4e1, and ``+test=minreset``
fails at offsets 0 and 1 of the core reset (seen on a scratch copy of the
RTL with that fault). The drawn ``xack`` mutant is a different change,
however: it still survives the run at commit d52ef17 (CI trial), and which
branch of the flattened ``xack`` logic it inverts has not been worked out. Sixteen blocks in a row with differing settings, each
loaded while the tile's previous block runs iteration 4, are checked
strictly against their own settings in ``+test=settings``, which catches
the step-select survivor (the second mutant run no longer lists it).

The ``xack`` survivor at the top and three survivors of the tile remain, and
each is listed as a weakness of the testbench. The tile's three:

- Bit 1 of a side-port select at column pair 31 changes only the half-unit
  bit of u(r +- 1, 62..63). That difference reaches the cropped output only
  through three further iterations, each scaling it by at most 0.216, so a
  run shows it rarely. No directed pattern has been found yet.
- The ``col_first``, ``col_last`` and ``col_data`` registers of the output
  packer load in cycles where ``col_valid`` is 0. The collector reads
  ``col_*`` only with ``col_valid``, so the top's ports cannot show it, and
  the tile has no bench of its own.
- With the read-ahead decision held at 1, the tile also reads ahead after
  the last row of an iteration. The extra word lands in a window slot that
  the iteration no longer reads, so no output changes. This was reasoned
  from the design, not proved.

CI checks seen to fail
======================

===================================================  =====================================
Check and bad input                                   Result
===================================================  =====================================
``tests/check_floorplan.tcl``, ``clk`` pin moved to   fails: ``clk`` misplaced
the north edge
the same, register-file fence removed                 fails: 0 regions, 0 of 6,223 fenced
the same, one scan input disconnected                 fails: chain 0 broken
``make ci-tile`` checks, shift SDC with ``scan_en``   fails: ``check_setup`` reports
held at 1                                             unclocked register-file flops
===================================================  =====================================

The first three run in every CI pass. The last was run by hand on the R01
database with a scratch copy of the shift SDC.

``signoff run --early`` passes at ``dre_tile`` on the globally placed
database and at ``dre`` on the synthesized netlist (lock, sdc, constrained,
exceptions, and taps at the tile). With the tile's views from R01 it also
passes on the top's placed database.
