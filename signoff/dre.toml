include = "signoff/dre.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dre/1_synth.v"
odb = "build/dre/final.odb"
gds = "build/dre/final.gds"

[vars]
tile = "build/dre_tile"

# the hardened tile, by its views from the tile's own run
[[macro]]
name = "dre_tile"
lef = "$tile/views/dre_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/views/dre_tile_ss.lib", typical = "$tile/views/dre_tile_tt.lib", fast = "$tile/views/dre_tile_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["sdc/dre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dre_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# shift-mode budgets, the project's own: no port is timed tighter than the
# input stream's functional budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
