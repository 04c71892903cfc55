# Top-level placement

source [file dirname [info script]]/setup.tcl
read_db $build/pdn.odb
apply_design_settings
set reports $build/reports
source [file dirname [info script]]/scan.tcl
set block [ord::get_db_block]

# Swap every flop for its scan twin ahead of placement, so that the placer
# sees the scan flops' size. The SDC is read after the swap, because its
# exceptions name the flops as instances.
set scan_flops [top_swap_scan_flops $block]
read_sdc $::env(TOP_SDC)

# Hold the collector's output and skid flops, and the block counter's
# transfer flop, beside the out_ready pin while the rest is placed around
# them. out_ready selects between two flopped beats at each of them, or
# gates the transfer, and arrives late in the cycle, so its wires to them
# must stay short. They are set down in a block of rows 3 um inside the east
# edge and become movable again for legalization.
set micron [$block getDbUnitsPerMicron]
set ready_box [[$block findBTerm out_ready] getBBox]
set ready_y [expr {([$ready_box yMin] + [$ready_box yMax]) / 2.0 / $micron}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($micron)}]
set out_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_collector\.(out_(data|tile|first|last|valid)|skid_valid)|u_block_count\.last_transfer)\M} [$inst getName]] \
      && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend out_flops $inst
  }
}
if {[llength $out_flops] < 40} {
  error "place: only [llength $out_flops] output flops found beside out_ready"
}
set per_row 4
set rows [expr {int(ceil([llength $out_flops] / double($per_row)))}]
set block_right [expr {[$core xMax] / double($micron) - 3.0}]
set first_row [expr {round(($ready_y - $rows * 0.54 / 2.0 - $core_bottom) / 0.54)}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $out_flops] {
  set x [expr {$block_right - ($index % $per_row + 1) * 2.2}]
  set y [expr {$core_bottom + ($first_row + $index / $per_row) * 0.54}]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "place: %d output flops held in %d rows by out_ready at y %.1f um" [llength $out_flops] $rows $ready_y]

# place globally, driven by timing
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

foreach inst $out_flops {
  $inst setPlacementStatus PLACED
}

# stitch the chains by the flops' global locations
top_stitch_chains $block $reports/scan_chains.txt

# Put a buffer between every data port and the logic, which sign-off asks
# for at each port that switches.
buffer_ports -inputs -outputs

# Give every constant input its own tie cell beside it. Synthesis leaves one
# per constant, which drives the tiles' unstitched scan inputs across the die.
repair_tie_fanout -separation 1 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup. The 20 ps of margin is
# kept for the clock tree, which the ideal clocks here leave out.
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report at SS with the flow's constraints. The clocks are still ideal, so
# hold is left to the clock tree stage.
check_setup -verbose > $reports/place_check_setup.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 > $reports/place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area
report_cell_usage -file $reports/place_cells.txt

# Count the placed cells without taps and measure their share of the rows,
# which leave out the macros and their halos.
set cells 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}
set summary [list \
  [format "worst_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  [format "total_negative_slack_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  "placed_cells $cells" \
  "scan_flops $scan_flops" \
  [format "row_utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]]
set file [open $reports/place_summary.txt w]
puts $file [join $summary \n]
close $file
puts "place: [join $summary {, }]"

# save the database and a DEF
write_db $build/place.odb
write_def $build/place.def

# Draw the macros and cells without the supply rails, which would cover the
# standard-cell area at this scale.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  $reports/place.png
