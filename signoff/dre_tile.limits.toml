# Hureaulite-DRE iteration tile: the specification's limits
kind = "block"
kit = "asap7"

# planned size: twice the tile estimate of 24,000 cells
cells = 48000

# static drop inside the tile: 0.5% of the 3% budget per rail
[limits]
ir_drop_pct = 0.5

# tile routes on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze: a 2:3 rectangle at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 5850
