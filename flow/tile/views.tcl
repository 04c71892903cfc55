# Tile abstract and timing views
source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
set views $build/views
set corner_name [string tolower $corner]

read_db $build/place.odb
tile_read_sdc sdc/dre_tile_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# One corner per session, because with several loaded the fast view took the
# slow clock-to-output, which hides hold at the top.
write_timing_model -library_name dre_tile_$corner_name $views/dre_tile_$corner_name.lib
puts "views: wrote dre_tile_$corner_name.lib"

# the abstract is the same at every corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/dre_tile.lef
  write_verilog $views/dre_tile.v
  puts "views: wrote dre_tile.lef"
}
