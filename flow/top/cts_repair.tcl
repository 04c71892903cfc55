# Top-level timing repair after the clock tree

source [file dirname [info script]]/corners.tcl
read_db $build/cts_tree.odb
source $platform/setRC.tcl
top_dont_use
source [file dirname [info script]]/route_layers.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
top_read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
set stage_start [clock seconds]

# reorder the scan chains by clock net
source [file dirname [info script]]/scan.tcl
top_reorder_chains $block $reports/scan_chains_reordered.txt
estimate_parasitics -placement
set tile_delays [dict create ss [tile_insertion $::env(TOP_TILE_LIB)] ff [tile_insertion $::env(TOP_TILE_FAST_LIB)]]

# repair slew, capacitance and setup at SS
set start [clock seconds]
repair_design
repair_timing -setup -repair_tns 100
report_corners "cts: after setup repair"
puts "cts: setup repair took [expr {[clock seconds] - $start}] s"

# Repair hold at both corners with a small margin for the routed wires. A
# repair that runs out of buffers leaves the rest for the routed repair.
set start [clock seconds]
if {[catch {repair_timing -hold -hold_margin 10 -repair_tns 100 -max_buffer_percent 30} message]} {
  puts "cts: hold repair stopped: $message"
}
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_buffers }
}
report_corners "cts: after hold repair"
puts "cts: hold repair took [expr {[clock seconds] - $start}] s, $hold_buffers hold buffers"

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set results [report_corners "cts: legalized"]
lappend results {*}[report_arrivals cts $reports/cts_arrivals.txt $tile_delays]

# count cells and the tree
set cells 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[regexp {^clk} [$inst getName]]} { incr clock_buffers }
}
lappend results "placed_cells $cells" "clock_tree_cells $clock_buffers" "hold_buffers $hold_buffers" \
  "run_time_s [expr {[clock seconds] - $stage_start}]"

report_clock_skew -setup -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

set report [open $reports/cts.txt w]
puts $report [join $results \n]
close $report
puts "cts: [join $results {, }]"

write_db $build/cts.odb
