# Tile global placement and scan stitching
source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)

read_db $build/4_pdn.odb
tile_read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
tile_dont_use
source $::env(FLOW_DIR)/route_layers.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# place for timing and routability with the pins fixed
global_placement -timing_driven -routability_driven -skip_io -density 0.65

# stitch the chains by location
source $::env(FLOW_DIR)/stitch.tcl

write_db $build/5_global.odb
