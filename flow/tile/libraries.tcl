# Tile libraries and settings

set platform $::env(PLATFORM_DIR)
set kit_libs $::env(KIT_LIB_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

source $platform/liberty_suppressions.tcl

# read the technology and the cells of all three flavors
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# RVT is read for the clock gates and the driving cell of the SDC
foreach flavor {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $kit_libs/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib]] 0]
  }
  read_liberty $::env(LIB_DIR)/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}

proc tile_dont_use {} {
  # keep repair on LVT and SLVT cells of the platform's usable set
  set_dont_use [get_lib_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* *_ASAP7_75t_R}]
  set_dont_use [get_lib_cells {SDF* ICG* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* TAPCELL* FILLER* DECAP*}]
}

# Read an SDC and stop on any STA warning, such as a name that matches
# nothing, which read_sdc would otherwise pass over.
proc tile_read_sdc {file} {
  tee -variable messages -quiet [list read_sdc $file]
  puts -nonewline $messages
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $messages]
  if {[llength $warnings]} {
    error "[llength $warnings] STA warnings in $file"
  }
}

# register file instance, fenced by the floorplan
set rf_pattern "u_window.*"

# power straps, shared by the pin placement and the grid
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 0.513
