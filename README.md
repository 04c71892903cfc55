# Hureaulite-DRE

Hureaulite-DRE is the deringing engine of a TV display pipeline. It removes
ringing around edges in the luma by four iterations of an edge-weighted
total-variation update on each 64 x 32 stripe block, and returns the 56 x 24
center as a stream of four 10-bit pixels per clock. Eight identical iteration
tiles (`dre_tile`, hardened once and placed eight times) sit beside a spine of
sixteen 256 x 128 SRAM banks, with the feeder, the output collector and a
request/acknowledge register port at the top level (`dre`). It is built in
ASAP7 for 941 ps (1.0625 GHz) at the SS corner.

![Top level after routing (run R10)](runs/pictures/r10-top-route.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst). Run
records are in [runs/](runs/README.rst).

## Targets and results

The tile is signed off: its full `signoff run` ends in SIGNOFF PASS (R11).
The top is routed to GDS at full size against that tile (R10), and its
full sign-off in both modes at every corner ends in SIGNOFF OPEN. It is
not signed off: the static drop is 5.02% on VDD and 2.83% on VSS against
2.5%, at the clock buffers around the H-tree's leaves, and one scan port
(`scan_out[6]`) has no port buffer. Each miss stands in `signoff/pending`
with its figure. The RTL is frozen at commit 69d5690, with one change
since (the tiles' scan chains in `rtl/dre.sv`, commit 1f1ffdc).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 941 ps | tile +22.4 ps; top +7.5 ps (sign-off), on the collector's round-robin merge | R11 at 90667d7, R10 at 95f9e0e |
| Hold at FF | met | tile +11.5 ps func, +8.7 ps shift; top +3.1 ps (sign-off, both modes) | R11, R10 |
| Tile clock tree | 200 ps insertion, 30 ps skew | 193.6 ps mean, 27.3 ps spread at SS | R11 |
| Top clock tree | tiles, SRAMs and top registers balanced, SRAMs about 60 ps early | tile registers 1.8 ps before the top registers' mean at SS (1.1 ps at FF); top registers spread 80.8 ps at SS, over the aim of 60 ps; SRAMs 73.2 ps early on average (56.5 to 126.3 ps) | R10 |
| Registers on port paths | within 5% of the period of the mean arrival | tile 13.9 ps; top passes sign-off's port skew check | R11, R10 |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.35%; top 5.02% VDD, 2.83% VSS, not met | R11, R10 |
| DRC, LVS | no error class beyond a stock block's | tile 0 markers in 36 of 70 windows; top 0 markers in 221 of 1,104 windows; LVS traced pins pass at both levels | R11, R10 |
| Outline | tile at most 5,850 um2, top at most 106,000 um2 | 5,784.6 um2; 104,934 um2 | R11, R10 |
| Tile cycles per block | at most 4,300 | 3,629 (bench, an upper bound) | `+test=workload`, R09 |
| Output pixels per clock | at least 2.5 | 2.625 | `+test=workload`, R09 |
| Coverage | 90% of lines and branches | tile 99.5% and 98.8%; top 99.7% and 99.3% | R11, R10 |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 96.7% and 90.0%; top 100% and 100% | R11, R10 |
| Tile utilization and shape | 52% at first placement, 2:3 | 53.8% placed (R01), 61.8% final; 93.15 x 62.10 um | R01, R11 |
| Power on the bench's workload | reported | tile 9.19 mW at TT; top 194.4 mW, 178.1 mW of it in tiles and SRAMs | R11, R10 |
| SLVT share | at most 28% | tile 1.3%; whole design 1.2% | R11, R10 |
| Placed cells | about 204,000 | 187,360 (8 x 20,817 tile cells and 20,824 top cells) | R10, R11 |
| Register-file read slack | reported per corner | +337.4 ps SS, +503.8 ps TT, +602.4 ps FF; hold +33.5 ps FF | R11 |
| Flat timing | confirms each level's own | passes in both modes: setup +5.2 ps at SS, hold +3.1 ps at FF | R10 |
| Scan | every flop on a chain, shift through all | tile 4 chains and top 17 chains pass on the final netlists | R11, R10 |
| Four-state reset | no control output unknown after reset | passes on the RTL (CI) and on both final netlists | R10 |
| Bank read | at most 5 cycles | 3 cycles on every read, checked by `tb/bank_reads.sh` (CI) | R09 |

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
run --early` at both levels, and the bank read check of `tb/bank_reads.sh` (also on a late capture, where it must fail). It ends with the line `N passed, N failed`.

    make signoff

builds both levels to GDS and runs `flow/signoff.sh`: the full `signoff
run` at `dre_tile` and then at `dre`, the scan shift simulation through
every chain of both final netlists, the four-state reset simulation on the
final netlists, and the own reports (`reports-layout`, `reports-timing`,
`reports-flat`) into `runs/reports/`. The own reports' test scripts,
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
on `THREADS` (six by default).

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

The views come from these files under `build/`:

| View | Tile | Top |
|---|---|---|
| Layout | `build/dre_tile/final.gds` | `build/dre/final.gds` (SRAMs as empty cells, the platform has no layout of them) |
| Abstract | `build/dre_tile/views/dre_tile.lef` | |
| Timing | `build/dre_tile/views/dre_tile_{ss,tt,ff}.lib`, one corner per session from `sdc/dre_tile_views.sdc` | |
| Netlist | `build/dre_tile/final.v` | `build/dre/final.v` |
| Parasitics | `build/dre_tile/final.spef` | `build/dre/final.spef` |
| Constraints | `sdc/dre_tile_func.sdc`, `sdc/dre_tile_shift.sdc` | `sdc/dre_func.sdc`, `sdc/dre_shift.sdc` |

The kit has one set of extraction rules, so one SPEF serves every corner.

## Sign-off status

What the sign-off does not pass yet stands in `signoff/pending`, one row
for each miss, with its figure and, where known, its cause. The own checks
that `signoff` does not make are listed above with their results, and their
reports in `runs/reports/` name the database they read.
