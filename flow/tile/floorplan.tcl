# Tile floorplan
source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)

read_verilog $build/1_synth.v
link_design dre_tile
tile_read_sdc $::env(FLOW_SDC)

# sum the cell area with the growth of every flop into its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> drive]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flops
  }
}

# size a 3:2 die for the starting utilization
set utilization 0.52
set row 0.27
set site 0.054
set margin 1.08
set core_area [expr {($cell_area + $scan_growth) / $utilization}]
set core_height [expr {round(sqrt($core_area / 1.5) / (2 * $row)) * 2 * $row}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {round(1.5 * $die_height / $site) * $site}]
set core_width [expr {$die_width - 2 * $margin}]
puts [format "floorplan: %.0f um2 of cells, %d flops adding %.0f um2 as scan flops" $cell_area $flops $scan_growth]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# insert taps with the kit's script
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# place the pins on the south edge
source $::env(FLOW_DIR)/pins.tcl

# gather the register file by its instance name
set rf_insts {}
set rf_area 0.0
foreach inst [$block getInsts] {
  if {![string match $rf_pattern [$inst getName]]} continue
  lappend rf_insts $inst
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match DFFHQN* [$master getName]]} {
    set area [expr {$area * 1.25}]
  }
  set rf_area [expr {$rf_area + $area}]
}
if {![llength $rf_insts]} {
  error "no instance matches $rf_pattern"
}

# Size the fence below the placement density, because the read multiplexers
# make the register file the most congested part of the tile.
set rf_utilization 0.55
set channel 3.24
set fence_area [expr {$rf_area / $rf_utilization}]
set fence_width [expr {0.7 * $core_width}]
set fence_height [expr {$fence_area / $fence_width}]
if {$fence_height > 0.55 * $core_height} {
  set fence_height [expr {0.55 * $core_height}]
  set fence_width [expr {min($fence_area / $fence_height, $core_width - 2 * $channel)}]
}
set fence_height [expr {ceil($fence_height / $row) * $row}]
set fence_width [expr {ceil($fence_width / $site) * $site}]
set fence_x0 [expr {$margin + round(($core_width - $fence_width) / 2 / $site) * $site}]
set fence_y1 [expr {$margin + $core_height - $channel}]
set fence_y0 [expr {$fence_y1 - $fence_height}]
set fence_x1 [expr {$fence_x0 + $fence_width}]

# fence the register file in the middle, north of the lanes
set region [odb::dbRegion_create $block window_rf]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [expr {round($fence_x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
  [expr {round($fence_x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
set group [odb::dbGroup_create $region window_rf]
foreach inst $rf_insts {
  $group addInst $inst
}
puts [format "floorplan: register file fence (%.3f %.3f) (%.3f %.3f), %d cells, %.0f um2 with scan" \
  $fence_x0 $fence_y0 $fence_x1 $fence_y1 [llength $rf_insts] $rf_area]

# record the outline
set report [open $build/reports/floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_growth_um2 %.1f" $scan_growth]
puts $report [format "register_file_fence_um %.3f %.3f %.3f %.3f" $fence_x0 $fence_y0 $fence_x1 $fence_y1]
puts $report "register_file_cells [llength $rf_insts]"
close $report

write_db $build/2_floorplan.odb
