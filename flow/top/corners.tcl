# Top-level libraries at two corners

set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set build $::env(TOP_BUILD)
set reports $build/reports
set_thread_count $::env(TOP_THREADS)

source $platform/liberty_suppressions.tcl

# read technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TOP_TILE_LEF)

# Setup is closed at SS and hold at both corners, so both stay loaded after
# placement. The SRAM has a typical view only and serves both corners.
define_corners ss ff
foreach {name corner tile_lib} [list ss SS $::env(TOP_TILE_LIB) ff FF $::env(TOP_TILE_FAST_LIB)] {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                   SEQ_${vt}_${corner}_nldm_220123.lib} {
      read_liberty -corner $name $lib_dir/asap7sc7p5t_[subst $group]
    }
  }
  read_liberty -corner $name $lib_dir/fakeram_256x128.lib
  read_liberty -corner $name $tile_lib
}

# Keep repair in LVT, as in placement. RVT is loaded for the SDC's driving
# cell and the clock gates.
proc top_dont_use {} {
  set_dont_use [get_lib_cells {*/*_ASAP7_75t_R */*_ASAP7_75t_SL}]
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */SDF* */ICG* */DHL* */DLL*}]
  set_dont_use [get_lib_cells {*/TAPCELL* */FILLER* */DECAP*}]
}

# Read an SDC and stop on any STA warning, such as a name that matches
# nothing, which read_sdc would otherwise pass over.
proc top_read_sdc {file} {
  tee -variable messages -quiet [list read_sdc $file]
  puts -nonewline $messages
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $messages]
  if {[llength $warnings]} {
    error "[llength $warnings] STA warnings in $file"
  }
}

# Print and return the worst setup and hold slack at both corners.
proc report_corners {stage} {
  set lines {}
  foreach corner {ss ff} {
    foreach {kind side} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
      set slack [expr {$path eq "" ? "none" : [sta::format_time [$path slack] 1]}]
      set tns [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] 1]
      lappend lines "${kind}_wns_${corner}_ps $slack" "${kind}_tns_${corner}_ps $tns"
      puts "$stage: $kind at [string toupper $corner], WNS $slack ps, TNS $tns ps"
    }
  }
  return $lines
}

# Clock arrival at a pin as the port budgets measure it: midway between the
# early and the late arrival, in ps.
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    if {$clock eq "clk"} { lappend times [expr {[dict get $corners $corner] * 1e12}] }
  }
  return [lindex $times 0]
}

# The tile's registers see the tile's own insertion after its clock pin.
# Take it from the view's early and late clock tree paths of a rising edge,
# midway between them.
proc tile_insertion {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set first [string first {pin("clk")} $text]
  if {$first < 0} {
    error "tile_insertion: no clk pin in $lib_file"
  }
  set clock_pin [string range $text $first [expr {$first + 2000}]]
  set delays {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $clock_pin -> delay]} {
      error "tile_insertion: no ${side}_clock_tree_path on clk in $lib_file"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Write the clock arrivals of the top registers, the SRAM clock pins and the
# tiles' registers (clock pin plus the view's insertion) at both corners,
# and return them as report lines.
proc report_arrivals {stage file tile_delays} {
  sta::worst_slack_cmd max
  set groups [dict create registers {} srams {} tile_pins {}]
  foreach pin [sta::all_registers -clock_pins] {
    set master [[[$pin instance] cell] name]
    switch -glob $master {
      fakeram_256x128 { dict lappend groups srams $pin }
      dre_tile { dict lappend groups tile_pins $pin }
      ICG* {}
      default { dict lappend groups registers $pin }
    }
  }
  set lines {}
  foreach corner {ss ff} {
    set means {}
    foreach group {registers srams tile_pins tile_registers} {
      set times {}
      set source [expr {$group eq "tile_registers" ? "tile_pins" : $group}]
      foreach pin [dict get $groups $source] {
        set time [clock_arrival $pin $corner]
        if {$time eq ""} continue
        if {$group eq "tile_registers"} {
          set time [expr {$time + [dict get $tile_delays $corner]}]
        }
        lappend times $time
      }
      if {![llength $times]} {
        error "$stage: no clock arrives at the $group"
      }
      set times [lsort -real $times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set means $group $mean
      lappend lines [format "clk %s %s pins %d min_ps %.1f mean_ps %.1f max_ps %.1f spread_ps %.1f" \
        $corner $group [llength $times] [lindex $times 0] $mean [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}]]
    }
    set registers [dict get $means registers]
    lappend lines [format "clk %s sram_lead_ps %.1f tile_register_offset_ps %.1f" $corner \
      [expr {$registers - [dict get $means srams]}] [expr {[dict get $means tile_registers] - $registers}]]
  }
  set report [open $file w]
  puts $report [join $lines \n]
  close $report
  foreach line $lines {
    puts "$stage: $line"
  }
  return $lines
}
