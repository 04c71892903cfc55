# Tile libraries at three corners

set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
define_corners ss tt ff
foreach {name corner} {ss SS tt TT ff FF} {
  foreach flavor {LVT SLVT RVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $name $::env(LIB_DIR)/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_211120.lib.gz
    }
    read_liberty -corner $name $::env(LIB_DIR)/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $name $::env(LIB_DIR)/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
}
