# Tile constraints for the flow
source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en stays free here. A clock gate whose test enable is held high passes
# no clock in OpenSTA, so holding it in either state would leave functional or
# shift paths of the gated registers without repair.

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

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

# Give scan_en the shift mode's period. It is held at 0 in functional
# operation and changes only while the chains shift at 100 MHz, which the
# shift mode times, so a single 941 ps cycle would only deepen its tree.
# Hold keeps its budget, since shift hold is the same at any period.
set_max_delay 10000 -from [get_ports scan_en]
