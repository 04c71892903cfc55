# Top-level floorplan

source [file dirname [info script]]/setup.tcl

# read the netlist
read_verilog $build/1_synth.v
link_design dre
apply_design_settings

# measure the macros
set db [ord::get_db]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_master [$db findMaster dre_tile]
set sram_master [$db findMaster fakeram_256x128]
set tile_width [expr {double([$tile_master getWidth]) / $micron}]
set tile_height [expr {double([$tile_master getHeight]) / $micron}]
set sram_width [expr {double([$sram_master getWidth]) / $micron}]
set sram_height [expr {double([$sram_master getHeight]) / $micron}]
puts "floorplan: tile $tile_width x $tile_height um, SRAM $sram_width x $sram_height um"

# Size the core from the macros. The end zones hold the feeder (west) and
# the collector (east), the spine gaps hold the buses along the spine.
set site_width 0.054
set row_height 0.270
set end_zone 21.5
set column_channel 11.9
set pin_channel 12.0
set spine_gap 10.5
set die_margin 1.08
set core_width [expr {2 * $end_zone + 4 * $tile_width + 3 * $column_channel}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {2 * $tile_height + $sram_height + 2 * $spine_gap}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# create the rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# place macros and pins
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/pins.tcl

# Insert taps and end caps. Rows are cut 1.08 um around every macro, which
# keeps cells off the SRAM and tile pin edges.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# report and save
report_design_area
write_db $build/floorplan.odb
