# Tile timing views
source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en stays free, so that the view keeps the arcs of the gated registers
# in both modes.

# port drivers and loads

# Leave clk without a driving cell. write_timing_model would otherwise add the
# driver's delay to every arc, and the top would balance and repair hold
# against a delay that does not exist there.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Set no load on the outputs. write_timing_model counts it in every entry of
# the clock-to-output tables, and the top adds its own wires and pins to them.

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets from the mean clock arrival at the tile's registers
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
