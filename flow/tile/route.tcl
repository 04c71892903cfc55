# Tile routing
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/../steps.tcl

read_db $build/cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
tile_read_sdc $::env(FLOW_SDC)
tile_dont_use
source $::env(FLOW_DIR)/route_layers.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set results {}

# route globally
set start [clock seconds]
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
set overflow [route_globally global]
lappend results "global_route_overflow $overflow"
puts "route: global routing took [expr {[clock seconds] - $start}] s"

# time the tree and the data on the global routes
estimate_parasitics -global_routing
lappend results {*}[lmap line [report_corners "route: global"] { string cat global_ $line }]
report_latency route $reports/route_latency_global.txt

# Repair what the routes cost, with the same hold margin as after the tree,
# then legalize and route again. The incremental router stopped here once
# with GRT-0228 (an edge usage of 65535), so the whole tile is routed anew.
set start [clock seconds]
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15 -repair_tns 100 -max_buffer_percent 30
join_fence $block
detailed_placement
check_placement -verbose
route_globally repair
estimate_parasitics -global_routing
lappend results {*}[lmap line [report_corners "route: repaired"] { string cat repaired_ $line }]
puts "route: repair took [expr {[clock seconds] - $start}] s"

# route in detail
set violations [route_in_detail route -output_maze $build/route_maze.log -drc_report_iter_step 5]
lappend results "router_violations $violations"

# ASAP7 has no antenna rules, so this is expected to find nothing
check_antennas -report_file $reports/route_antennas.txt

set report [open $reports/route.txt w]
puts $report [join $results \n]
close $report

write_db $build/route.odb
