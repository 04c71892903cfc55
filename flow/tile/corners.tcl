# Tile libraries at two corners
set platform $::env(PLATFORM_DIR)
set kit_libs $::env(KIT_LIB_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports

source $platform/liberty_suppressions.tcl

# read the technology and the cells of all three flavors
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# Setup is closed at SS and hold at both corners, so both stay loaded in the
# stages after placement.
define_corners ss ff
foreach {name corner} {ss SS ff FF} {
  foreach flavor {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $name [lindex [lsort [glob $kit_libs/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib]] 0]
    }
    read_liberty -corner $name $::env(LIB_DIR)/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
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

# Add the new cells that land in the register file fence to its group before
# each legalization, since the legalizer pushes cells without a group out of
# the exclusive region.
proc join_fence {block} {
  set group [$block findGroup window_rf]
  set fence [lindex [[$block findRegion window_rf] getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "fence: $joined new cells joined the register file fence"
}

# Print and record the worst setup and hold slack at both corners.
proc report_corners {stage} {
  set lines {}
  foreach corner {ss ff} {
    foreach {kind side} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner] 0]
      set slack [expr {$path eq "" ? "none" : [sta::format_time [$path slack] 1]}]
      set tns [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] 1]
      lappend lines "${kind}_wns_${corner}_ps $slack" "${kind}_tns_${corner}_ps $tns"
      puts "$stage: $kind at [string toupper $corner], WNS $slack ps, TNS $tns ps"
    }
  }
  return $lines
}

# Record the clock arrival at every register clock pin, as the port budgets
# measure it: midway between early and late, at both corners.
proc report_latency {stage file} {
  set report [open $file w]
  dict for {clock pins} [::clock_arrival::latencies] {
    foreach corner {ss ff} {
      set times {}
      dict for {pin corners} $pins {
        lappend times [expr {[dict get $corners $corner] * 1e12}]
      }
      set times [lsort -real $times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set line [format "%s %s registers %d min_ps %.1f mean_ps %.1f max_ps %.1f spread_ps %.1f" \
        $clock $corner [llength $times] [lindex $times 0] $mean [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}]]
      puts $report $line
      puts "$stage: latency $line"
    }
  }
  close $report
}
