# Tile clock tree and timing repair
source $::env(FLOW_DIR)/corners.tcl

read_db $build/place.odb
tile_read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
tile_dont_use
source $::env(FLOW_DIR)/route_layers.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# Buffer the scan outputs. The stitching joined each of them to the net of
# its chain's last flop, which also feeds logic, and every port that
# switches needs a buffer of its own.
set db [ord::get_db]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm disconnect
  $bterm connect $port_net
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  puts "cts: buffered scan_out\[$chain\]"
}

# Estimate the tree's wires with M5, since the platform's clock wire is set
# at 51 ohm/um and the tree is routed on M5 and M6 (19 and 12 ohm/um).
set_wire_rc -clock -layer M5

# build the tree on LVT buffers
set start [clock seconds]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L
puts "cts: tree built in [expr {[clock seconds] - $start}] s"

# legalize the tree buffers
join_fence $block
detailed_placement
estimate_parasitics -placement

# Read the SDC again with the tree in place, so that the port budgets count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
tile_read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_corners "cts: before repair"

# record the clock arrival at the registers
report_latency cts $reports/cts_latency_tree.txt
report_clock_skew -setup -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt

# repair slew and capacitance, then setup at SS
set start [clock seconds]
repair_design
repair_timing -setup -repair_tns 100
report_corners "cts: after setup repair"

# Repair hold at both corners with a margin, because hold in a block came
# out 4 to 6 ps worse in flat timing than alone. 10 ps left 4.9 ps at FF
# after routing (R04).
repair_timing -hold -hold_margin 15 -repair_tns 100 -max_buffer_percent 30
report_corners "cts: after hold repair"
puts "cts: repair took [expr {[clock seconds] - $start}] s"

# legalize
join_fence $block
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set results [report_corners "cts: legalized"]

# count cells by kind and flavor
set cells 0
set slvt_cells 0
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { incr clock_buffers }
  if {[string match hold* [$inst getName]]} { incr hold_buffers }
}
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]

report_latency cts $reports/cts_latency.txt
report_clock_skew -setup -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/cts_hold_paths.txt

set report [open $reports/cts.txt w]
puts $report [join $results \n]
puts $report "cells $cells"
puts $report "clock_tree_cells $clock_buffers"
puts $report "hold_buffers $hold_buffers"
puts $report [format "slvt_cells %d (%.1f%%)" $slvt_cells $slvt_pct]
close $report
puts [format "cts: %d cells, %d in the tree, %d hold buffers, %.1f%% SLVT" $cells $clock_buffers $hold_buffers $slvt_pct]

# SLVT is limited to 28% of the cells
if {$slvt_cells > 0.28 * $cells} {
  error "cts: $slvt_cells SLVT cells are more than 28% of $cells"
}

write_db $build/cts.odb
