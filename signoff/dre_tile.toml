include = "signoff/dre_tile.limits.toml"
design = "designs/dre_tile.json"
patience = 4

[files]
synth = "build/dre_tile/1_synth.v"
odb = "build/dre_tile/final.odb"
gds = "build/dre_tile/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/dre_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dre_tile_shift.sdc"]

# tile budgets, counted from the mean clock arrival at the tile's registers
[[timing.port]]
name = "*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# the bench runs the whole block around the tile
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]
