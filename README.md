# Hureaulite-DRE

Hureaulite-DRE is the deringing engine of a TV display pipeline. It removes
ringing around edges in the luma by four iterations of an edge-weighted
total-variation update on each 64 x 32 stripe block, and returns the 56 x 24
center as a stream of four 10-bit pixels per clock. Eight identical iteration
tiles (`dre_tile`, hardened once and placed eight times) sit beside a spine of
sixteen 256 x 128 SRAM banks, with the feeder, the output collector and a
request/acknowledge register port at the top level (`dre`). It is built in
ASAP7 for 941 ps (1.0625 GHz) at the SS corner.

![Top level after placement (run R02)](runs/pictures/readme-top.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst). Run
records are in [runs/](runs/README.rst).

## Targets and results

The design is not signed off. The tile has been routed to GDS, and its
sign-off timing, placement, routing and electrical checks pass (R04). The top
has a first clock tree that misses its balance (R05), and its routing has
not completed. The full sign-off run has not been run at either level.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 941 ps | tile +24.9 ps routed (sign-off); top WNS +23.4 ps placed, ideal clocks | R04 at 6d0e9a5, R02 at 69d5690 |
| Tile clock tree | 200 ps insertion, 30 ps skew | 191 ps mean, 26.9 ps spread | R04 |
| Top clock tree | balanced, SRAMs about 60 ps early | not met: 177 ps spread, SRAMs 32 ps early | R05 |
| Hold at FF | met | tile +4.9 ps (sign-off, routed); top not run | R04 at 6d0e9a5 |
| Tile cycles per block | at most 4,300 | 3,629 (bench, an upper bound) | `+test=workload`, R03 at d52ef17 |
| Output pixels per clock | at least 2.5 | 2.625 | `+test=workload`, R03 at d52ef17 |
| Mutants caught | 85% of 30, 70% of 20 in control | both bars met; one survivor at the top, three in the tile | R03 at d52ef17 |
| Tile utilization at first placement | 52%, 2:3 | 53.8%, 93.2 x 62.1 um | R01 |
| Channels between tiles | at most 12 um | 11.87 to 11.92 um | R02 |
| SLVT share | at most 28% | 0.1% in the tile | R01 |
| Placed cells | about 204,000 | 145,715 at `BLOCK_WIDTH` 64 | R01, R02 |
| Register-file read slack | reported per corner | +404.9 ps at SS, placed | R01 |
| Static IR drop | 1.0% tile, 2.0% top | not run | |
| Routing layers | tile M1 to M6, top to M7 | set in the flow, not routed | |

## Tools

The project needs these installed tools: Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator 5, KLayout, Python 3 with pytest, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off. Only a `signoff run` that ends in SIGNOFF PASS at
both levels signs the design off.

## Building and testing

The test command is

    make test

It runs the reference model's tests, `signoff lock`, `signoff run --only
lock,design,bench,mutants` at `dre_tile` and `dre`, the tile flow through
global placement with its constraint and supply checks, the floorplan and
scan check of `tests/check_floorplan.tcl` (also on three damaged databases,
where it must fail), and `signoff run --early` at both levels. It ends with
the line `N passed, N failed`.

The flow stages are make targets: `tile-synth`, `tile-floorplan`,
`tile-place`, `tile-views`, `top-synth`, `top-floorplan` and `top-place`.
Each stage saves a database under `build/` and reruns only when the content
of its inputs changes. `build/` is best made a link to a folder outside the
checkout.
