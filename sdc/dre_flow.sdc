# Hureaulite-DRE flow constraints

# clocks
set clk_period 941
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional timing with scan_en left free. OpenSTA passes no clock through
# a clock gate whose test enable is held, so holding scan_en would leave the
# gated registers untimed and their shift paths without hold repair.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# The tile's views hold one clock-to-output table, from its latest path, and
# flat timing finds the earliest up to 25 ps sooner at SS. Derate the tiles'
# arcs early by a further 10%, so that hold repair leaves that margin on the
# paths out of a tile.
set_timing_derate -early 0.85 -cell_delay [get_lib_cells */dre_tile]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# input stream, west edge
set_input_delay {*}$outside -max 420 [get_ports {in_valid in_last in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_last in_data[*]}]
set_output_delay {*}$outside -max 420 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# output stream, east edge
set_input_delay {*}$outside -max 610 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 610 [get_ports {out_valid out_first out_last out_data[*] out_tile[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_first out_last out_data[*] out_tile[*]}]

# register port, north edge
set_input_delay {*}$cfg_outside -max 2500 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_outside -max 2500 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# scan ports, chains 0 to 15 on clk and chain 16 on cfg_clk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_in scan_in\[$chain\]
  lappend clk_scan_out scan_out\[$chain\]
}
set_input_delay {*}$outside -max 420 [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max 420 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$cfg_outside -max 2500 [get_ports {scan_in[16]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$cfg_outside -max 2500 [get_ports {scan_out[16]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[16]}]

# Time scan_en from the clock edge with no outside delay, and give it the
# shift mode's period into clk. It is held at 0 in functional operation and
# changes only while the chains shift at 100 MHz, which the shift mode times.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks clk]

# scan_en reaches the cfg_clk registers too, which have no common period
# with clk. Give it the shift period there as well, for the same reason.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks cfg_clk]

# Skip hold there, which shift mode times with both clocks at 100 MHz.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks cfg_clk]

# asynchronous resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

# rst_n is asynchronous and enters only the first stage of its synchronizer.
# Bound its wire to one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to [get_cells u_rst_sync.stage_first*]
# Skip hold on rst_n, which has no timing relation to clk.
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_rst_sync.stage_first*]

# cfg_rst_n is asynchronous and enters only the first stage of its
# synchronizer. Bound its wire to one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports cfg_rst_n] -to [get_cells u_cfg_rst_sync.stage_first*]
# Skip hold on cfg_rst_n, which has no timing relation to cfg_clk.
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_cells u_cfg_rst_sync.stage_first*]

# register port crossings, cfg_clk to clk
set cfg_request [get_cells u_cfg_port.xreq*]
set cfg_hold [get_cells {u_cfg_port.hold_we* u_cfg_port.hold_addr* u_cfg_port.hold_wdata*}]
set clk_request_sync [get_cells u_cfg_regs.u_xreq_sync.stage_first*]

# The request level enters dre_sync, whose first stage may go metastable.
# Bound the wire to one clk period.
set_max_delay -ignore_clock_latency $clk_period -from $cfg_request -to $clk_request_sync
# Skip hold on the request, which is asynchronous to clk.
set_false_path -hold -from $cfg_request -to $clk_request_sync

# The hold registers are loaded only while the handshake is at rest, so they
# are settled two clk cycles before the clk side samples them. Bound the
# skew between their bits to one clk period.
set_max_delay -ignore_clock_latency $clk_period -from $cfg_hold -to [get_clocks clk]
# Skip hold on the hold registers, which do not change while sampled.
set_false_path -hold -from $cfg_hold -to [get_clocks clk]

# register port crossings, clk to cfg_clk
set clk_acknowledge [get_cells u_cfg_regs.xack*]
set clk_hold [get_cells u_cfg_regs.hold_rdata*]
set cfg_acknowledge_sync [get_cells u_cfg_port.u_xack_sync.stage_first*]

# The acknowledge level enters dre_sync. Bound the wire to one clk period.
set_max_delay -ignore_clock_latency $clk_period -from $clk_acknowledge -to $cfg_acknowledge_sync
# Skip hold on the acknowledge, which is asynchronous to cfg_clk.
set_false_path -hold -from $clk_acknowledge -to $cfg_acknowledge_sync

# The read-data hold register is loaded before xack rises and stays until
# the next request, so cfg_rdata samples it settled. Bound it to one clk
# period.
set_max_delay -ignore_clock_latency $clk_period -from $clk_hold -to [get_clocks cfg_clk]
# Skip hold on the read-data hold register, which does not change while sampled.
set_false_path -hold -from $clk_hold -to [get_clocks cfg_clk]
