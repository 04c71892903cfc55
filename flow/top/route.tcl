# Top-level routing

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../steps.tcl
read_db $build/cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
top_dont_use
source [file dirname [info script]]/route_layers.tcl
set ::clock_tree_built 1
top_read_sdc $::env(TOP_SDC)
set block [ord::get_db_block]
set stage_start [clock seconds]
set results {}

# route globally
set start [clock seconds]
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
set overflow [route_globally route_global]
lappend results "global_route_overflow $overflow"
puts "route: global routing took [expr {[clock seconds] - $start}] s"

# time the tree and the data on the global routes
estimate_parasitics -global_routing
set tile_delays [dict create ss [tile_insertion $::env(TOP_TILE_LIB)] ff [tile_insertion $::env(TOP_TILE_FAST_LIB)]]
lappend results {*}[report_corners "route: global"]
report_arrivals route $reports/route_arrivals_global.txt $tile_delays

# Repair what the routes cost, with the same hold margin as after the tree,
# then legalize and route the nets that moved again.
set start [clock seconds]
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100
if {[catch {repair_timing -hold -hold_margin 10 -repair_tns 100 -max_buffer_percent 30} message]} {
  puts "route: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
route_globally route_repair -end_incremental
estimate_parasitics -global_routing
lappend results {*}[report_corners "route: repaired"]
puts "route: repair took [expr {[clock seconds] - $start}] s"

# route in detail
set violations [route_in_detail route -output_maze $build/route_maze.log -drc_report_iter_step 5]
lappend results "router_violations $violations"
lappend results "hold_buffers [count_hold_buffers $block]" "run_time_s [expr {[clock seconds] - $stage_start}]"

set report [open $reports/route.txt w]
puts $report [join $results \n]
close $report
puts "route: [join $results {, }]"

write_db $build/route.odb

# Extract only after the database is written, because extraction drops the
# router's patches. The ECO stage times the routed top on this SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef_undated $build/route.spef

# Draw the routed top without the supply nets, which would cover the
# signal wires at this scale.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/route.png
