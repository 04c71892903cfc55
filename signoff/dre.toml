include = "signoff/dre.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dre/1_synth.v"
odb = "build/dre/final.odb"
gds = "build/dre/final.gds"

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
