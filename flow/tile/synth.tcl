# Tile synthesis
yosys -import

set build $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)
set kit_libs $::env(KIT_LIB_DIR)

# read the kit cells as black boxes
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty -lib [glob $kit_libs/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib]
}

# elaborate the tile
read_slang -D SYNTHESIS --keep-hierarchy --no-implicit-memories --ignore-assertions --top dre_tile {*}$::env(TILE_RTL)
setattr -unset init
hierarchy -check -top dre_tile

# Keep the register file as one module until mapping is done, so that every
# cell it contains still carries its instance name after the final flatten.
# The floorplan finds the fence members by that name.
setattr -mod -set keep_hierarchy 1 {dre_window_rf$*}

# The register file's read selects and slot roles are replicated on purpose
# to split their fanout, so keep equal registers there from being merged.
setattr -set keep 1 {dre_window_rf$*/t:$*dff*}
synth -top dre_tile -flatten -noabc
opt -purge

# name each flop after the register bit it holds
splitnets
yosys rename -wire {t:$_*DFF*}

# map flops to DFFHQN, which have scan twins
set dont_use {-dont_use DFFHQx4_ASAP7_75t_L -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use
opt

# map logic for delay at the clock period
setundef -zero
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend liberty_args -liberty [glob $kit_libs/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib]
}
abc -D 941 {*}$liberty_args {*}$dont_use -constr $constraints

# Name the register file's gates, since flatten prefixes only public names
# with the instance name
yosys rename -enumerate -pattern read_gate_% {dre_window_rf$*/c:*}

# flatten the register file into the tile
setattr -mod -unset keep_hierarchy {dre_window_rf$*}
flatten
splitnets
opt_clean -purge

# tie constants and check
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# report cells and flops
set stat_args [concat $liberty_args -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
tee -q -o $build/reports/synth_stat.txt stat {*}$stat_args
set cells [llength [split [string trim [tee -q -s result.string select -list dre_tile/t:*]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list dre_tile/t:DFFHQN*]] "\n"]]
set gates [llength [split [string trim [tee -q -s result.string select -list dre_tile/t:ICG*]] "\n"]]
set handle [open $build/reports/synth_cells.txt w]
puts $handle "cells $cells"
puts $handle "flops $flops"
puts $handle "clock_gates $gates"
close $handle
puts "synth: $cells cells, $flops flops, $gates clock gates"

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
