# Top-level libraries and settings

set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set build $::env(TOP_BUILD)
set_thread_count $::env(TOP_THREADS)

# read technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TOP_TILE_LEF)

# read the SS timing views
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $::env(TOP_TILE_LIB)

# Apply cell choices and wire parasitics once a design is linked. Repair
# stays in LVT, with SLVT only where a stage allows it. RVT is loaded for
# the SDC's driving cell and the clock gates.
proc apply_design_settings {} {
  set_dont_use [get_lib_cells {*/*_ASAP7_75t_R */*_ASAP7_75t_SL}]
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */SDF* */ICG* */DHL* */DLL*}]
  source $::platform/setRC.tcl
}
