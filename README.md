# Hureaulite-DRE

Hureaulite-DRE is the deringing engine of a TV display pipeline. It removes
ringing around edges in the luma by four iterations of an edge-weighted
total-variation update on each 64 x 32 stripe block, and returns the 56 x 24
center as a stream of four 10-bit pixels per clock. Eight identical iteration
tiles (`dre_tile`, hardened once and placed eight times) sit beside a spine of
sixteen 256 x 128 SRAM banks, with the feeder, the output collector and a
request/acknowledge register port at the top level (`dre`). It is built in
ASAP7 for 941 ps (1.0625 GHz) at the SS corner.

![Top level after routing (run R08)](runs/pictures/r08-top-route.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst). Run
records are in [runs/](runs/README.rst).

## Targets and results

The tile is signed off: its full `signoff run` ends in SIGNOFF PASS (R07).
The top is routed to GDS at full size and has had its full sign-off run in
both modes at every corner (R08), which ends in SIGNOFF OPEN. It is not
signed off: setup misses by
16.7 ps at SS on one input path, the static IR drop is 3.94% against 2.0%,
the clock tree misses its balance and slew at the top, and the
register-to-RTL check fails. Each miss stands in `signoff/pending` with its
figure. The RTL is frozen at commit 69d5690.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 941 ps | tile +16.7 ps (sign-off); top -16.7 ps (sign-off), on `out_ready` into the collector's output registers, not met | R07 at 8de3e3c, R08 at dea24aa |
| Hold at FF | met | tile +11.5 ps (sign-off); top +3.0 ps (sign-off, both modes) | R07, R08 |
| Tile clock tree | 200 ps insertion, 30 ps skew | 192.6 ps mean, 28.3 ps spread at SS | R07 |
| Top clock tree | tiles, SRAMs and top registers balanced, SRAMs about 60 ps early | not met: tile registers 382 to 488 ps against the top registers' mean of 385 ps at SS (three eastern tiles 55 to 103 ps late), SRAMs 54.5 ps early on average (12 to 77 ps) | R08 |
| Registers on port paths | within 5% of the period of the mean arrival | tile 16.2 ps; top 102 ps, one gated register 53.2 ps off against 47.1 ps, not met | R07, R08 |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.34%; top 3.94% VDD, 3.90% VSS, not met | R07, R08 |
| DRC, LVS | no error class beyond a stock block's | tile 0 markers in two draws of 36 of 70 windows; top 0 markers in 221 of 1,104 windows; LVS traced pins pass at both levels | R07, R08 |
| Tile cycles per block | at most 4,300 | 3,629 (bench, an upper bound) | `+test=workload`, R03 at d52ef17 |
| Output pixels per clock | at least 2.5 | 2.625 | `+test=workload`, R03 at d52ef17 |
| Coverage | 90% of lines and branches | tile 99.5% and 98.8%; top 99.7% and 99.3% | R07, R08 |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 96.7% and 90.0%; top 96.7% and 100% | R07, R08 |
| Tile utilization and shape | 52% at first placement, 2:3 | 53.8% placed (R01), 62.5% final; 93.15 x 62.10 um | R01, R07 |
| Channels between tile columns | at most 12 um | 11.87 to 11.92 um | R08 |
| Power on the bench's workload | reported | tile 9.20 mW at TT; top 192.9 mW, 178.2 mW of it in tiles and SRAMs | R07, R08 |
| SLVT share | at most 28% | tile 2.0%; whole design 1.7% | R07, R08 |
| Placed cells | about 204,000 | 196,181 (8 x 21,071 tile cells and 27,613 top cells) | R08 |
| Register-file read slack | reported per corner | +349.1 ps SS, +515.1 ps TT, +612.4 ps FF; hold +32.4 ps FF | R07 |
| Flat timing | confirms each level's own | setup -44.5 ps at SS and hold -6.1 ps at FF flat, against -16.7 and +3.0 ps in the top's own run, not met | R08 |
| Scan | every flop on a chain, shift through all | tile 4 chains pass on the final netlist; top all 17 chains of 2,601 to 2,604 and 40 flops pass on the final netlist | R07, R08 |
| Four-state reset | no control output unknown after reset | passes on the RTL (CI) and on both final netlists | R08 |
| Routing layers | tile M1 to M6, top to M7 | as specified, no router marker | R07, R08 |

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
run --early` at both levels. It ends with the line `N passed, N failed`.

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

`make tile-views top-final` writes them under `build/`:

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
