# Functional ECO, last session: fill, final views, extraction and reports

source [file dirname [info script]]/../top/corners.tcl
source [file dirname [info script]]/../steps.tcl
set reports $build/reports
file mkdir $reports
read_db $build/eco_routed.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]
source $build/eco_state.tcl
set file [open $build/eco_route.txt]
foreach line [split [string trim [read $file]] \n] {
  lappend results $line
  if {[lindex $line 0] eq "router_violations"} { set violations [lindex $line 1] }
}
close $file
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# ---------------------------------------------------------------------------
# fill, write and stream
fill_and_connect $block
check_port_buffers $block
write_final
set tile_gds [file normalize $::env(TOP_TILE_GDS)]
if {![file exists $tile_gds]} { error "eco: no tile layout at $tile_gds" }
set ::env(GDS_ALLOW_EMPTY) {fakeram_256x128}
stream_gds dre [list $platform/lef/fakeram_256x128.lef [file normalize $::env(TOP_TILE_LEF)]] [list $tile_gds]
extract_final
# propagated clocks, as the top's own final stage times them; without this
# the first run reported hold on ideal clocks (-24.3 ps at FF, where the
# propagated clocks give +4.1 ps)
set ::clock_tree_built 1
top_read_sdc $::env(TOP_SDC)

# ---------------------------------------------------------------------------
# report
lappend results {*}[report_corners "eco: extracted"]
set kinds {}
dict for {master count} $added_kinds { lappend kinds "$master $count" }
set gone {}
dict for {master count} $removed_kinds { lappend gone "$master $count" }
set new_set [dict create]
foreach name $new_names { dict set new_set $name 1 }
set xs {}; set ys {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set [$inst getName]]} continue
  lassign [centre_of $inst] x y
  lappend xs [expr {$x / double($dbu)}]; lappend ys [expr {$y / double($dbu)}]
}
lappend results "cells_added [llength $new_names]" \
  "gates_added [dict get $counts gates]" "registers_added [dict get $counts registers]" \
  "scan_buffers_added [dict get $counts scan_buffers]" "tap_buffers_added [dict get $counts tap_buffers]" \
  "repair_cells_added [dict get $counts repair]" \
  "cells_removed [llength $removed]" "pins_moved_to_nearer_taps $retapped" \
  "fillers_taken_out $fillers_taken" "nets_routed [dict get $counts nets_routed]" \
  [format "new_cells_x_um %.1f %.1f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] \
  [format "new_cells_y_um %.1f %.1f" [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] \
  "finish_run_time_s [expr {[clock seconds] - $stage_start}]"
set report [open $reports/eco.txt w]
puts $report [join $results \n]
puts $report "\nscan"
foreach line $spliced { puts $report "  $line" }
puts $report "\ncells added by kind"
foreach line [lsort $kinds] { puts $report "  $line" }
puts $report "\ncells removed by kind"
foreach line [lsort $gone] { puts $report "  $line" }
puts $report "\ncells removed"
foreach name [lsort $removed] { puts $report "  [plain_name $name]" }
close $report

# the worst paths through the new cells at both corners
# (the database's names, whose escaped brackets the patterns take literally)
set through [get_cells $new_names]
report_checks -through $through -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco_setup_paths.txt
report_checks -through $through -path_delay min -scenes ff -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
puts "eco: [join $results {, }]"

# The layout with the new cells marked (flow/eco/picture.py)
set list [open $reports/eco_new_cells.txt w]
puts $list [join $new_names \n]
close $list
set lefs [list $platform/lef/fakeram_256x128.lef [file normalize $::env(TOP_TILE_LEF)]]
foreach flavor {L SL R} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
puts [exec python3 $::flow_dir/eco/picture.py $build/final.def $reports/eco_new_cells.txt $reports/eco_cells.png {*}$lefs]
