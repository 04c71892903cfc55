# Hureaulite-DRE top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice its estimate of 12,000 cells
cells = 24000

# static drop at the top: 2.5% of the 3% budget per rail, the tile keeps 0.5%
[limits]
ir_drop_pct = 2.5

# signals to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM macro is taken as 3.5 mW
[power]
macro_mw = { fakeram_256x128 = 3.5 }

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# register-port clock, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# input pixel stream, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# output pixel stream, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# register port, north edge, on cfg_clk
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drivers and loads at every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# a tile finishes a stripe block in at most 4,300 cycles
[[goal]]
figure = "bench_tile_cycles"
max = 4300

# sustained output rate
[[goal]]
figure = "bench_output_pixels_per_clock"
min = 2.5

# outline at RTL freeze: eight tiles at 52% starting utilization, 12 um
# channels, the SRAM spine and the feeder and collector strips
[[goal]]
figure = "die_area_um2"
max = 106000
