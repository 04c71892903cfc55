# Hureaulite-DRE

Hureaulite-DRE is the deringing engine of a TV display pipeline. It removes
ringing around edges in the luma by four iterations of an edge-weighted
total-variation update on each 64 x 32 stripe block, and returns the 56 x 24
center as a stream of four 10-bit pixels per clock. Eight identical iteration
tiles (`dre_tile`, hardened once and placed eight times) sit beside a spine of
sixteen 256 x 128 SRAM banks, with the feeder, the output collector and a
request/acknowledge register port at the top level (`dre`). It is built in
ASAP7 for 941 ps (1.0625 GHz) at the SS corner.

![Top level of release 1.2 after routing (run R21; R23 built the same layout)](runs/pictures/r21-top-route.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst). Run
records are in [runs/](runs/README.rst).

## Release 1.0

Release 1.0 is commit 6d0b206 (tag `release-1.0`). Run R14
([runs/r14-release.rst](runs/r14-release.rst)) cloned that commit into a
folder of its own with an empty `build/` and ran `make release` once, end
to end: both levels to GDS, `signoff run --record` at each level with the
own checks beside it, and `signoff run --release` at each level, in
4 h 34 min.

- `dre_tile`: SIGNOFF PASS (27 checks); with the release bars SIGNOFF PASS (28 checks).
- `dre`: SIGNOFF PASS (29 checks); with the release bars SIGNOFF PASS (30 checks).

Nothing stands in `signoff/pending`. What is still open lies outside the
sign-off's limits: the SRAMs' lead on their registers, 53.9 ps to 123.4 ps
at SS against the plan's 60 +/- 15 ps (13 of 16 inside; `u_sram_13` is
the earliest), and thin hold margins at the top (+2.3 ps at FF in sign-off
and in flat timing). Release 1.0 was first declared at commit 20e95f5 (run
R13), whose `make signoff` stopped in the top's last stages and was
finished by hand; R14 is the run that the release rests on, and 6d0b206
differs from 20e95f5 only in records, notes, `flow/signoff.sh`,
`flow/views.mk` and the Makefile's `release` target, with the same RTL,
constraints and flow stages.

## Release 1.0.1

Release 1.0.1 is commit 4298439 (tag `release-1.0.1`). Run R16
([runs/r16-release-1.0.1.rst](runs/r16-release-1.0.1.rst)) cloned it twice
into folders of their own with empty `build/` folders and built both side
by side: one ran `make release` end to end, the other built both levels to
their views. The two gave byte-identical final netlists, DEF, SPEF and GDS
at both levels, and a tile byte-identical at every stage
(`make checksums OTHER_BUILD=...` compares every stage output of two
builds). The top's databases from routing on still differ between the two
builds in a few hundred bytes that no DEF shows; the difference repeats
exactly with the build's CPU set.

- `dre_tile`: SIGNOFF PASS (27 checks); with the release bars SIGNOFF PASS (28 checks).
- `dre`: SIGNOFF PASS (29 checks); with the release bars SIGNOFF PASS (30 checks).

`make release` ended with every step passed after 5 h 35 min, with the second build beside it.

Since release 1.0, the cell mirroring step after each place and clock tree
stage runs in a one-thread session of its own (`flow/mirror.tcl`), since its
result followed the session's thread count, and GDS and SPEF files are
written without the time of writing (R15,
[runs/r15-repeatable.rst](runs/r15-repeatable.rst)). The top's widest clock
leaves stand at the centre of their registers, and each SRAM hangs on a
delay chain of its own: the register clock slew is 27.9 ps at TT (release
1.0: 37.0 ps). The final stage's hold swap also slows the launching
register of a path that has no logic to slow, and the ECO stage repairs
slew with a 10% margin: hold at FF is +4.1 ps (release 1.0: +2.3 ps) and
the worst data pin slew 297.5 ps against 320 ps.

## Release 1.1

Release 1.1 is commit 9092304 (tag `release-1.1`). It adds the read-only
register `BLOCKS` at address 0x6: the number of stripe blocks whose last
output beat has been transferred on `out_*` since `rst_n`, wrapping from
0xFFFF to 0 (the Hureaulite-DRE interface, sections Register map and
Delivered blocks). It is a functional ECO on release 1.0.1's top, which
`make` at that commit builds without changing the frozen design:

- `eco/blocks/rtl.patch` and `bench.patch` hold the RTL and testbench
  change; `make eco-source` applies them to a copy under
  `build/eco/source`, and `make eco-synth` synthesises the copy with the
  top's own script, the reference for equivalence.
- `make eco-patch` compares the two syntheses register by register and
  writes the cells that the layout must gain (`flow/eco/cone_patch.py`).
- `make eco-layout` applies them to the released `build/dre/final.odb`
  (`flow/eco/apply.tcl`, `route.tcl`, `finish.tcl`): new cells in free
  sites, the new registers on scan chains 9 and 15 beside the logic they
  join, incremental routing, repair on the new nets only, and the ECO's
  final database, DEF, netlist, SPEF and GDS under `build/eco/dre/`.
- `signoff/dre_blocks.toml` includes the same locked limits, with a
  `[frozen]` table (ports, pins, pin order, outline and placement of
  release 1.0.1; the 47 removed cells excepted by name) and goals on the
  frozen figures, whose bounds the R18 record justifies.

R17 ([runs/r17-blocks-eco.rst](runs/r17-blocks-eco.rst)) built the ECO on
R16's database: 213 cells added, 47 removed, none moved or resized, 0
router violations. R18
([runs/r18-blocks-signoff.rst](runs/r18-blocks-signoff.rst)) signed that
layout off: `signoff run signoff/dre_blocks.toml` ended in SIGNOFF PASS
(30 checks, 31 with the release bars; equivalence proved all 6,584
registers against the patched synthesis), and the own checks passed on
it. Setup +5.9 ps at SS, hold +4.1 ps at FF, drop 1.62% and 1.44%,
194.97 mW: the released top's figures within 0.5 ps and 0.03 mW.

R19 ([runs/r19-release-1.1.rst](runs/r19-release-1.1.rst)) cloned
commit 9092304 into a folder of its own with an empty `build/` and ran
`make release` once, end to end, in 5 h 35 min: the tile, the top and the
ECO level built one after another, each judged with `signoff run
--release` and the own checks as soon as it was built.

- `dre_tile`: SIGNOFF PASS (28 checks).
- `dre`: SIGNOFF PASS (30 checks).
- `dre_blocks`: SIGNOFF PASS (31 checks; record 17 of 17 within 2%).

The tile and the top's final netlist, DEF, SPEF and GDS are
byte-identical to release 1.0.1's (R16), and the ECO level's figures equal
R18's.

R24 ([runs/r24-blocks-new-views.rst](runs/r24-blocks-new-views.rst))
judged the ECO level again, on R19's build, with the tile's timing views
written without an output load as release 1.2 writes them: SIGNOFF PASS
(31 checks), with every timing figure equal to R19's.

The ECO's scripts and patches (`eco/blocks/`, `flow/eco/`, `flow/eco.mk`,
`signoff/dre_blocks.toml`, `tests/eco_patch.sh` and the cases in
`tests/cases/eco_patch` and `tests/cases/eco_frozen_except`) stay in the
tree for release 1.1. They run at commit 9092304 (tag `release-1.1`),
where `make`, `make test` and `make release` use them; from release 1.2
on, `make` and CI no longer do.

## Release 1.2

Release 1.2 is commit 1aed4f3 (tag `release-1.2`), a new layout of the
top with the tile's layout of release 1.1. Against release 1.1 it holds
these changes:

- `BLOCKS` is part of the RTL (`rtl/dre_block_count.sv`), and its bench
  test (`+test=blocks`) part of the testbench, where release 1.1 added
  it as an ECO.
- The feeder takes a block's last beat while the block's tile is free,
  also after a cycle with `in_valid` at 0 (`rtl/dre_feeder.sv`). In
  release 1.1 such a beat waited until the next tile in rotation was
  free, which needs the output to move, so a sender that finished a block
  before letting the output resume could deadlock. The stall run sends
  blocks with that gap before every last beat, and every run checks that
  a beat of the block being loaded waits at most one cycle.
- The register port raises `cfg_ack` only while the request that started
  the crossing is still held (`rtl/dre_cfg_port.sv`). In release 1.1 a
  request dropped in the two `cfg_clk` edges before `cfg_rst_n` took
  effect passed its acknowledge to the next request, whose write was then
  lost. The reset run sweeps that case over 40 phases and orders, and
  every run checks that `cfg_ack` rises only for a request held through
  the round trip. The port has one more `cfg_clk` register, 41 on chain
  16.
- The tile's timing views (`sdc/dre_tile_views.sdc`) set no output load,
  as the top's do. With 5 fF on every output, each clock-to-output entry
  of the tile's Liberty was slower than the real load makes it, and the
  top added its own wires again, so paths from tile outputs were timed
  late at the top: pessimistic for setup and optimistic for hold.
- The top's ECO stage moves a register whose clock pin hangs on a branch
  of a clock tree (a net that also drives the tree's buffers) to the
  nearest leaf buffer on that branch (`flow/top/eco.tcl`).
- The top's views give each clock's earliest and latest sink in their
  clock tree paths, the tiles' registers with the tile's insertion
  (`flow/top/views.tcl`); `write_timing_model` alone gave the latest
  rising edge at SS as a tile's clock pin without it.

R21 ([runs/r21-next-layout-signoff.rst](runs/r21-next-layout-signoff.rst))
ran `make signoff` in a clean checkout of commit b758024, before the ECO
stage's register move: the tile passed (27 checks, byte-identical to
release 1.1's layout) and the top failed one check, a register's clock
slew at TT (68.4 ps against 60) where the tree builder had left it on a
branch net. R22 (same record) ran the ECO and final stages again at
commit ddc653e on a copy of R21's build, and `signoff run --record` at
`dre` passed (29 checks); `runs/signoff.csv` holds R21's tile figures and
R22's top figures. R20
([runs/r20-next-layout-trial.rst](runs/r20-next-layout-trial.rst)) was a
trial of the new top beside R19, which moved the block counter's transfer
flop beside `out_ready` (`flow/top/place.tcl`).

R23 ([runs/r23-release-1.2.rst](runs/r23-release-1.2.rst)) cloned commit
1aed4f3 into a folder of its own with an empty `build/` and ran `make
release` once, end to end, in 3 h 44 min: the tile and the top built one
after the other, each judged with `signoff run --release` and the own
checks as soon as it was built. Every one of its 13 steps passed.

- `dre_tile`: SIGNOFF PASS (28 checks; record 16 of 16 within 2%).
- `dre`: SIGNOFF PASS (30 checks; record 17 of 17 within 2%).

The tile equals R21's build, and so release 1.1's layout, at every stage;
the top equals R22's at every stage from synthesis to GDS.

## Targets and results

The figures come from R23 at commit 1aed4f3 (release 1.2), from `signoff
run --release` unless the row says otherwise. The tile's RTL is frozen at
commit 69d5690; the top's RTL has changed since, as the RTL freeze section
of [runs/README.rst](runs/README.rst) lists.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 941 ps | tile +17.7 ps; top +14.6 ps | R23 |
| Hold at FF | met | tile +8.4 ps (shift mode, the worst); top +3.9 ps | R23 |
| Tile clock tree | 200 ps insertion, 30 ps skew | 193.4 ps mean, 26.6 ps skew at SS | R23, own clock report |
| Top clock tree | tiles, SRAMs and top registers balanced, SRAMs about 60 ps early | tile registers 4.9 ps after the top registers' mean at SS; top registers spread 46.4 ps at SS (aim 60, met); SRAMs 50.5 ps early on average, from 38.7 to 62.2 ps (aim 60 +/- 15 ps, 3 of 16 outside, not met) | R23, own clock report |
| Clock slew at TT | at most 60 ps | tile 23.0 ps; top 29.6 ps | R23 |
| Registers on port paths | within 5% of the period of the mean arrival | top 23.3 ps at SS (own report), passes sign-off's port skew check at both levels | R23 |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.35%; top 1.67% VDD, 1.54% VSS | R23 |
| DRC, LVS | no error class beyond a stock block's | tile and top pass; LVS traced pins pass at both levels | R23 |
| Outline | tile at most 5,850 um2, top at most 106,000 um2 | 5,784.6 um2; 104,934 um2 | R23 |
| Tile cycles per block | at most 4,300 | 3,629 (bench, an upper bound) | `+test=workload`, R23 |
| Output pixels per clock | at least 2.5 | 2.625 | `+test=workload`, R23 |
| Coverage | 90% of lines and branches | tile 99.5% and 98.8%; top 99.7% and 99.3% | R23 |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 96.7% and 90.0%; top 100% and 100% | R23 |
| Tile utilization and shape | 52% at first placement, 2:3 | 53.8% placed (R01), 61.8% final; 93.15 x 62.10 um | R01, R23 |
| Power on the bench's workload | reported | tile 9.17 mW at TT; top 194.70 mW (the SRAM's power is its Liberty's, an estimate) | R23 |
| SLVT share | at most 28% | tile 1.3%; top 0.4%; whole design 1.2% | R23, own Vt report |
| Placed cells | about 204,000 | 188,597 (8 x 20,821 tile cells and 22,029 top cells) | R23 |
| Register-file read slack | reported per corner | +342.0 ps SS, +508.5 ps TT, +605.6 ps FF; hold +33.9 ps FF | R23, own report |
| Flat timing | confirms each level's own | passes: setup +14.6 ps at SS; hold at FF +4.0 ps on the worst top path it reports, +12.1 ps inside the tiles, +21.9 ps from tile outputs to the top | R23, own report |
| Scan | every flop on a chain, shift through all | tile 4 chains and top 17 chains pass on the final netlists | R23 |
| Four-state reset | no control output unknown after reset | passes on the RTL (CI) and on both final netlists | R23 |
| Bank read | at most 5 cycles | 3 cycles on every read, checked by `tb/bank_reads.sh` (CI) | R09 |

Release 1.1's ECO level (`signoff/dre_blocks.toml`) and its figures are
in [runs/r18-blocks-signoff.rst](runs/r18-blocks-signoff.rst) and
[runs/r19-release-1.1.rst](runs/r19-release-1.1.rst).

## Tools

The project needs these installed tools: Yosys with `read_slang`, OpenROAD
and OpenSTA, Icarus Verilog 13, Verilator 5, KLayout, Python 3 with pytest,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only a `signoff run`
that ends in SIGNOFF PASS at both levels signs the design off.

## Building and testing

The test command is

    make test

It runs the reference model's tests, `signoff lock`, `signoff run --only
lock,design,bench,coverage,mutants` at `dre_tile` and `dre`, the tile flow
through global placement with its constraint and supply checks, the
floorplan and scan check of `tests/check_floorplan.tcl` (also on three
damaged databases, where it must fail), the scan shift and four-state reset
simulations (each also on a bad input, where it must fail), and `signoff
run --early` at both levels, and the bank read check of `tb/bank_reads.sh` (also on a late capture, where it must fail). It also runs the block counter's own bench (`tests/count_bench.sh`): 160,000 cycles without a reset, most of them last-beat transfers, so the count wraps from 0xFFFF to 0, with `BLOCKS` checked on every cycle, and the same bench on a counter that saturates, where it must fail. `tests/bench_damage.sh` builds the top bench on the RTL and on copies of it with one line damaged, and runs the bench run named for each damage on both: it must pass on the RTL and fail on the copy with the message named. Its one damage removes the reset of the output beat count in `rtl/dre_out_pack.sv`; the reset run (`+test=reset`) then fails with `out_first is 0` on the first beat of the next block of the tile whose output `rst_n` cut after beat 100 of 336. It ends with the line `N passed, N failed`.

    make signoff

builds both levels to GDS and judges each as soon as it is built
(`flow/signoff.sh`): the tile to its views, then `signoff run --record` at
`dre_tile` and the scan shift through its chains beside the top's build,
on CPUs 8 to 14 (`SIDE_CPUS`); the top to its final database, then
`signoff run --record` at `dre` (its levels check reads the tile's report)
with the top's own checks beside it: the scan shift through every chain,
the four-state reset simulation on the final netlists, the own reports
(`reports-layout`, `reports-timing`, `reports-flat`) into `runs/reports/`,
and the views with their check. The recorded runs take turns, since each
rewrites `runs/signoff.csv`. `doc/integration.rst` is written last, from the
sign-off reports, and names the commit checked out (`INTEGRATION_RUN`
names the run). A sign-off step passes only on SIGNOFF PASS; the script
lists every step that failed and exits with 1 if any did; a failed build
stops it. `SIGNOFF_RECORD=0` leaves `runs/signoff.csv` as it is.

    make release

does the same with `signoff run --release` in place of the recorded runs,
so that the release bars judge each level against the figures that
`runs/signoff.csv` holds, from the recorded runs of the same design. The
own reports' test scripts,
`tests/check_reports.sh`, `tests/check_timing_reports.sh` and
`tests/check_flat_timing.sh`, run each report on the final databases and on
damaged inputs, where it must fail. They need the final databases, so CI
does not run them.

The flow stages are make targets: `tile-synth` to `tile-final` and
`tile-views`, then `top-synth`, `top-floorplan`, `top-place`, `top-cts`,
`top-route`, `top-eco` and `top-final`. Each stage saves a database under
`build/` and reruns only when the content of its inputs changes. `build/`
is best made a link to a folder outside the checkout. The top runs on
eight threads pinned to CPUs 0 to 7 (`TOP_THREADS`, `TOP_CPUS`), the tile
on `THREADS` (six by default), and the sign-off on six. Results repeat
only at the same thread counts.

On this machine's 15 cores, `make release` at commit 1aed4f3 (release
1.2) took 3 h 44 min end to end (R23): the tile to its views 50 min, the
top to its final database 2 h 14 min, and the top's sign-off with its own
checks beside it 40 min; the tile's sign-off ran beside the top's build.

## Hand-off views

`make views` writes the hand-off views of both levels from their final
databases: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF for
each corner and the SDC of each mode, the top's in `build/dre/views` and
the tile's in `build/dre_tile/views` and `build/dre_tile/handoff`, and
`tests/check_views.sh` checks the set. The notes for the SoC team are in
[doc/integration.rst](doc/integration.rst), whose tables `make
integration-doc` writes from the views and the sign-off results. The
figures that rest on the SRAM's typical-only Liberty and abstract (its
timing, its power of 3.5 mW, its empty layout cell) are estimates.

The views of release 1.2 are these files under `build/`:

| View | Tile | Top |
|---|---|---|
| Layout | `build/dre_tile/handoff/dre_tile.gds` | `build/dre/views/dre.gds` (SRAMs as empty cells, the platform has no layout of them) |
| Abstract | `build/dre_tile/views/dre_tile.lef` | `build/dre/views/dre.lef`, with pin layers, obstructions and supply pins |
| Timing | `build/dre_tile/views/dre_tile_{ss,tt,ff}.lib`, one corner per session from `sdc/dre_tile_views.sdc` | `build/dre/views/dre_{ss,tt,ff}.lib`, one corner per session from `sdc/dre_views.sdc`, clock tree paths from the sinks' arrivals |
| Netlist | `build/dre_tile/views/dre_tile.v` | `build/dre/views/dre.v` |
| Parasitics | `build/dre_tile/handoff/dre_tile_{ss,tt,ff}.spef` | `build/dre/views/dre_{ss,tt,ff}.spef` |
| Constraints | `build/dre_tile/handoff/dre_tile_{func,shift}.sdc` | `build/dre/views/dre_{func,shift}.sdc` |
| Databases | `build/dre_tile/final.odb` | `build/dre/final.odb` |

Neither level's timing views set an output load, and neither sets a
driving cell on a clock. The top's views of release 1.1 were the ECO
level's, which `make eco-views` writes at commit 9092304 (tag
`release-1.1`). The tile's pin order and the top floorplan are in
[doc/integration.rst](doc/integration.rst).
The kit has one set of extraction rules, so one SPEF serves every corner.

## Sign-off status

A miss that the sign-off does not pass stands in `signoff/pending`, one
row for each, with its figure and its cause. The file is empty at
releases 1.0.1, 1.1 and 1.2, and at this commit. After release 1.2 the
bench's reset run also asserts `rst_n` while a tile is part way through a
block's output (R25, [runs/r25-reset-during-output.rst](runs/r25-reset-during-output.rst)):
the tile passed its sign-off again with it, and the top's gate-level runs
passed on its synthesized netlist. The top's sign-off, whose gate-level
runs on the final netlist include the longer reset run, has not been run
since; its layout, constraints and flow are release 1.2's. The own checks that
`signoff` does not make are listed above with their results, and their
reports in `runs/reports/` name the database they read.

Weaknesses that no check fails on, found by reasoning or by a probe:

- Feeder: while the last beat of a block is awaited and not offered, and
  the next tile in rotation is busy, `in_ready` alternates between 1 and
  0 from cycle to cycle, since a beat taken at an edge where `in_ready`
  was 1 could end the block. The protocol allows it, and a last beat
  offered then waits at most one cycle, which every bench run checks.
- Testbench: the random runs do not reach the feeder's last-beat case
  with a gap before the beat and the output stalled; only the stall run
  does.
- Register port: a request counts as dropped only when a `cfg_clk` edge
  samples `cfg_req` at 0. A sender synchronous to `cfg_clk`, as the
  interface's timing assumes, always gives such an edge.
- Register port: the hold registers (address, write flag, write data)
  load on every `cfg_clk` edge while the `cfg_clk` side is in reset with
  `cfg_req` held, since their load is not gated by the reset. No test
  shows whether the `clk` side can sample them then for a crossing that
  the reset abandoned.
- Three SRAMs lead their registers by less than the plan's 60 +/- 15 ps
  at SS (R23: `u_sram_12` 43.6 ps, `u_sram_13` 43.5 ps, `u_sram_15`
  38.7 ps). The sign-off's hold and setup checks pass on them.
