# Tile placement and timing repair
source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/5_global.odb
tile_read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
tile_dont_use
source $::env(FLOW_DIR)/route_layers.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

estimate_parasitics -placement
puts "place: after global placement, WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"

# repair slew, capacitance and fanout
repair_design

# Repair setup first with LVT alone, then let the remaining misses take SLVT,
# so that SLVT stays on the paths that need it.
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,clone,split -repair_tns 100
puts "place: after LVT repair, WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"
unset_dont_use $slvt
tile_dont_use
repair_timing -setup -repair_tns 100
puts "place: after SLVT repair, WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"

# Add the repair cells that land in the fence to its group before each
# legalization, since the legalizer pushes cells without a group out of the
# exclusive region.
proc join_fence {block} {
  set group [$block findGroup window_rf]
  set fence [lindex [[$block findRegion window_rf] getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "place: $joined repair cells joined the register file fence"
}

# legalize
join_fence $block
detailed_placement
estimate_parasitics -placement
puts "place: after legalization, WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"

# recover the slack that legalization cost
repair_timing -setup -repair_tns 100
join_fence $block
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# count cells by kind and flavor
set cells 0
set flops 0
set slvt_cells 0
set gates 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match SDFH* $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# measure the placed register file
set rf_box {}
foreach inst [[$block findGroup window_rf] getInsts] {
  set box [$inst getBBox]
  if {![llength $rf_box]} {
    set rf_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $rf_box x0 y0 x1 y1
  set rf_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set rf_box [lmap value $rf_box { format %.3f [expr {$value / double($dbu)}] }]

# Find the read paths of the register file: through its multiplexers and
# into its own registers, which are the capture registers at the lane edge.
set rf_outputs {}
set rf_inputs {}
foreach cell [get_cells $rf_pattern] {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match SDFH* $master]} {
    lappend rf_inputs {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
  } elseif {![string match ICG* $master]} {
    lappend rf_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
set rf_path [lindex [find_timing_paths -through $rf_outputs -to $rf_inputs -path_delay max] 0]
set rf_slack [sta::format_time [$rf_path slack] 1]
set rf_start [lsearch -inline -glob [lmap pin [[$rf_path path] pins] { get_full_name $pin }] */CLK]
set rf_ends "$rf_start -> [get_full_name [$rf_path pin]]"

# report timing at SS with OCV and uncertainty
set wns [sta::format_time [sta::worst_slack_cmd max] 1]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set core_path [lindex [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max] 0]
set core_slack [sta::format_time [$core_path slack] 1]
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $reports/place_endpoints.txt
report_checks -through $rf_outputs -to $rf_inputs -path_delay max -fields {fanout capacitance slew} -digits 1 > $reports/place_rf_read.txt
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/place_register_paths.txt
report_design_area > $reports/place_area.txt

set report [open $reports/place.txt w]
puts $report "wns_ps $wns"
puts $report "tns_ps $tns"
puts $report "register_to_register_wns_ps $core_slack"
puts $report "rf_read_slack_ps $rf_slack"
puts $report "rf_read_path $rf_ends"
puts $report "rf_bounding_box_um $rf_box"
puts $report "cells $cells"
puts $report "flops $flops"
puts $report "clock_gates $gates"
puts $report [format "slvt_cells %d (%.1f%%)" $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
close $report
puts "place: WNS $wns ps, TNS $tns ps, register file read slack $rf_slack ps"
puts [format "place: %d cells, %d flops, %.1f%% SLVT, utilization %.1f%%" $cells $flops \
  [expr {100.0 * $slvt_cells / $cells}] [expr {100.0 * $cell_area / $core_area}]]

# SLVT is limited to 28% of the cells
if {$slvt_cells > 0.28 * $cells} {
  error "place: $slvt_cells SLVT cells are more than 28% of $cells"
}

write_db $build/place.odb
write_def $build/place.def

# draw the placed tile
exec klayout -b -r $::env(FLOW_DIR)/picture.py \
  -rd def=$build/place.def -rd png=$reports/place.png \
  -rd lefs=[join [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef] ,]
