# Tile abstract and timing views
source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
set views $build/views
set corner_name [string tolower $corner]
set database $::env(VIEWS_DB)
set parasitics [file rootname $database].spef

read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# The final database comes with its extracted SPEF and a built tree, so the
# port budgets count from the mean clock arrival at its registers. Read the
# SPEF ahead of the SDC, so that the mean is taken on the extracted wires.
if {[file exists $parasitics]} {
  read_spef $parasitics
  set ::clock_tree_built 1
  tile_read_sdc sdc/dre_tile_views.sdc
  puts "views: timed [file tail $database] with [file tail $parasitics]"
} else {
  tile_read_sdc sdc/dre_tile_views.sdc
  estimate_parasitics -placement
  puts "views: timed [file tail $database] on placement estimates"
}

# One corner per session, because with several loaded the fast view took the
# slow clock-to-output, which hides hold at the top.
write_timing_model -library_name dre_tile_$corner_name $views/dre_tile_$corner_name.lib
puts "views: wrote dre_tile_$corner_name.lib"

# the abstract is the same at every corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/dre_tile.lef
  set physical_only {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER)} $master] && $master ni $physical_only} {
      lappend physical_only $master
    }
  }
  write_verilog -remove_cells $physical_only $views/dre_tile.v
  puts "views: wrote dre_tile.lef"
}
