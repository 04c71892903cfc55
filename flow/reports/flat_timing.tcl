# Flat timing of dre

# Read a setting from the environment, with a default for a missing one.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL dre]
set corner [string tolower [setting CORNER ss]]
set mode [setting MODE func]
if {$level ni {dre dre_tile}} {
  error "flat: LEVEL must be dre or dre_tile, not $level"
}
if {$corner ni {ss ff}} {
  error "flat: CORNER must be ss or ff, not $corner"
}
if {$mode ni {func shift}} {
  error "flat: MODE must be func or shift, not $mode"
}
set lib_dir [setting LIB_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM]
set tile_netlist [setting TILE_NETLIST build/dre_tile/final.v]
set tile_spef [setting TILE_SPEF build/dre_tile/final.spef]
set top_netlist [setting TOP_NETLIST build/dre/final.v]
set top_spef [setting TOP_SPEF build/dre/final.spef]
set tile_figures [setting TILE_FIGURES build/dre_tile/reports/final.txt]
set top_figures [setting TOP_FIGURES build/dre/reports/final.txt]
set tile_alone [setting TILE_ALONE]
set sdc [setting FLAT_SDC sdc/${level}_$mode.sdc]
set result_file [setting FLAT_RESULT flat_${level}_${corner}_$mode.txt]
set list_file [setting FLAT_UNANNOTATED [file rootname $result_file]_unannotated.txt]
set damage [setting DAMAGE]
set session_start [clock milliseconds]

if {$level eq "dre"} {
  set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
  set inputs [list $tile_netlist $tile_spef $top_netlist $top_spef $tile_figures $top_figures $tile_alone $sdc]
} else {
  set tiles {}
  set inputs [list $tile_netlist $tile_spef $sdc]
}

# check the inputs
set corner_name [string toupper $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner_name}_nldm_211120.lib.gz INVBUF_${vt}_${corner_name}_nldm_220122.lib.gz \
                  OA_${vt}_${corner_name}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_name}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner_name}_nldm_220123.lib] {
    lappend libraries $lib_dir/asap7sc7p5t_$name
  }
}
lappend libraries $lib_dir/fakeram_256x128.lib
set missing {}
foreach file [concat $libraries $inputs] {
  if {$file ne "" && ![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "flat: missing inputs: [join $missing {, }]"
}

# Record a result line and print it.
set results {}
proc result {args} {
  lappend ::results [join $args " "]
  puts "flat: [join $args " "]"
}

# Run a command and return what it prints.
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  if {$status} {
    puts -nonewline $text
    return -options $options $message
  }
  return $text
}

# Print the time since the session began.
proc progress {step} {
  puts [format "flat: %s at %.0f s" $step [expr {([clock milliseconds] - $::session_start) / 1000.0}]]
}

# Read the cells at the corner. The SRAM has a typical view only, which
# serves both corners with the derate that the SDC puts on it.
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# read and link the netlists
read_verilog $tile_netlist
if {$level eq "dre"} {
  read_verilog $top_netlist
}
if {![link_design -no_black_boxes $level]} {
  error "flat: $level does not link"
}

# check that every tile instance holds the hardened netlist
set tile_cells [llength [get_cells *]]
foreach tile $tiles {
  set instance [get_cells -quiet $tile]
  if {$instance eq "" || [get_property $instance ref_name] ne "dre_tile"} {
    error "flat: no dre_tile instance $tile"
  }
  set tile_cells [llength [get_cells -quiet $tile/*]]
  if {!$tile_cells} {
    error "flat: $tile holds no cells"
  }
}
result cells_per_tile $tile_cells
progress linked

# Read the parasitics of both levels. DAMAGE=spef leaves out the last
# tile's SPEF, which the annotation check below must catch.
if {$level eq "dre"} {
  read_spef $top_spef
  foreach tile $tiles {
    if {$damage eq "spef" && $tile eq [lindex $tiles end]} {
      puts "flat: DAMAGE=spef, $tile is left without parasitics"
      continue
    }
    read_spef -path $tile $tile_spef
  }
} else {
  read_spef $tile_spef
}
progress "parasitics read"

# Sort a pin or port name by the tile that holds it.
proc level_of {name} {
  if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
    return $tile
  }
  return top
}

# Return the net of a driver, on the level of its pin or port.
proc driver_net {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  return [expr {$net eq "NULL" ? "" : $net}]
}

# Tell whether a driver reaches any other pin or port.
proc has_load {name} {
  set net [driver_net $name]
  if {$net eq ""} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
}

# Tell whether a load sits on the driver's own net, rather than beyond a
# tile port.
proc on_driver_net {driver load} {
  set net [driver_net $driver]
  if {$net eq ""} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_full_name $pin] eq $load} {
      return 1
    }
  }
  return 0
}

# List the drivers that no SPEF reaches. A driver without a load has no wire
# to extract (dummy clock loads, spare tie cells), so it is counted apart.
# A load missing from a partly annotated net counts against the driver's
# level when it sits on the driver's own net, and against the boundary when
# it lies beyond a tile port, whose wires only the top SPEF holds.
set section ""
set driver ""
set unannotated [dict create]
foreach line [split [capture { report_parasitic_annotation -report_unannotated }] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set owner [level_of $name]
    set kind unannotated
    if {![has_load $name]} {
      set kind no_load
    }
    dict lappend unannotated $owner $kind $name
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    set driver $name
  } elseif {$section eq "partial" && $driver ne "" && [regexp {^  (\S+)$} $line -> name]} {
    set kind [expr {[on_driver_net $driver $name] ? "partial" : "boundary"}]
    dict lappend unannotated [level_of $driver] $kind "$driver $name"
  }
}

# write the list and stop on a tile net without parasitics
set list [open $list_file w]
set errors {}
set owners [expr {$level eq "dre" ? [concat top $tiles] : "top"}]
foreach owner $owners {
  set counts [dict create unannotated 0 partial 0 boundary 0 no_load 0]
  if {[dict exists $unannotated $owner]} {
    foreach {kind name} [dict get $unannotated $owner] {
      dict incr counts $kind
      puts $list "$owner $kind $name"
    }
  }
  set label [expr {$level eq "dre" ? $owner : "dre_tile"}]
  result annotation_$label [format "drivers_unannotated %d loads_missing %d boundary_loads_missing %d drivers_without_load %d" \
    {*}[dict values $counts]]
  set bare [expr {[dict get $counts unannotated] + [dict get $counts partial] + [dict get $counts boundary]}]
  if {$bare} {
    lappend errors "$label has $bare nets without parasitics"
  }
}
close $list
if {[llength $errors]} {
  error "flat: [join $errors {, }], listed in $list_file"
}
progress "annotation checked"

# Read the SDC on the propagated clock and stop on any warning, such as a
# name that matches nothing in the flat netlist.
set ::clock_tree_built 1
set text [capture { read_sdc $sdc }]
puts -nonewline $text
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
if {[llength $warnings]} {
  error "flat: [llength $warnings] warnings in $sdc"
}

# Sort the paths by where they start and end. A path from one tile to
# another falls in no group and shows only in the worst path overall.
if {$level eq "dre"} {
  set top_cells [get_cells -filter "ref_name != dre_tile" *]
  set top_starts [concat $top_cells [all_inputs -no_clocks]]
  set top_ends [concat $top_cells [all_outputs]]
  set all_tile_cells {}
  foreach tile $tiles {
    set cells [get_cells $tile/*]
    group_path -name $tile -from $cells -to $cells
    lappend all_tile_cells {*}$cells
  }
  group_path -name top_to_tile -from $top_starts -to $all_tile_cells
  group_path -name tile_to_top -from $all_tile_cells -to $top_ends
  group_path -name top_only -from $top_starts -to $top_ends
  set classes [concat $tiles top_to_tile tile_to_top top_only]
} else {
  set cells [get_cells *]
  group_path -name inside_tile -from $cells -to $cells
  set classes inside_tile
}

# time the design
sta::worst_slack_cmd max
progress timed

# Return the slack in ps and the start and end points of the worst path
# that find_timing_paths gives for the options. The path end is read at
# once, because the next search frees it.
proc worst_path {args} {
  set end [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
  if {$end eq ""} {
    return {}
  }
  return [list [format %.1f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Give a path as its slack and end points, or as none.
proc path_text {path} {
  if {![llength $path]} {
    return none
  }
  lassign $path slack from to
  return "$slack from $from to $to"
}

# find the worst path overall and of each kind
set paths [dict create]
foreach {check side} {setup max hold min} {
  set worst [worst_path -path_delay $side]
  if {![llength $worst]} {
    error "flat: no $check path"
  }
  dict set paths $check all $worst
  foreach class $classes {
    dict set paths $check $class [worst_path -path_delay $side -path_group $class]
  }
  set tns [format %.1f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
  result ${check}_wns_ps [path_text $worst]
  result ${check}_tns_ps $tns
}
progress "paths found"

# Take the worst of the eight tiles as the path inside a tile.
if {$level eq "dre"} {
  foreach check {setup hold} {
    set worst {}
    set each {}
    foreach tile $tiles {
      set path [dict get $paths $check $tile]
      if {![llength $path]} continue
      lappend each $tile [lindex $path 0]
      if {![llength $worst] || [lindex $path 0] < [lindex $worst 0]} {
        set worst $path
      }
    }
    dict set paths $check inside_tile $worst
    result ${check}_inside_tile_ps [path_text $worst]
    result ${check}_inside_each_tile_ps {*}$each
    foreach class {top_to_tile tile_to_top top_only} {
      result ${check}_${class}_ps [path_text [dict get $paths $check $class]]
    }
  }
} else {
  foreach check {setup hold} {
    result ${check}_inside_tile_ps [path_text [dict get $paths $check inside_tile]]
  }
}

# Read a figure from a report of key and value lines.
proc figure {file key} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line "^$key (\\S+)" $text -> value]} {
    error "flat: no $key in $file"
  }
  return $value
}

# Compare with each level's own run. A difference is flat minus own, so a
# negative one is worse flat.
proc compare {name own flat} {
  if {![string is double -strict $own] || ![string is double -strict $flat]} {
    result $name own $own flat $flat difference none
    return
  }
  result $name own $own flat $flat difference [format %+.1f [expr {$flat - $own}]]
}

if {$level eq "dre"} {
  foreach check {setup hold} {
    set inside [lindex [dict get $paths $check inside_tile] 0]
    set top_side {}
    foreach class {top_to_tile tile_to_top top_only} {
      set path [dict get $paths $check $class]
      if {[llength $path]} {
        lappend top_side [lindex $path 0]
      }
    }
    set top_worst [expr {[llength $top_side] ? [tcl::mathfunc::min {*}$top_side] : "none"}]
    compare ${check}_tile_own_ps [figure $tile_figures ${check}_wns_${corner}_ps] $inside
    if {$tile_alone ne ""} {
      compare ${check}_tile_alone_inside_ps [figure $tile_alone ${check}_inside_tile_ps] $inside
    }
    compare ${check}_top_own_ps [figure $top_figures ${check}_wns_${corner}_ps] $top_worst
  }

  # The plan expects the tiles' own hold paths to lose 4 to 6 ps flat.
  if {$tile_alone ne ""} {
    set loss [expr {[figure $tile_alone hold_inside_tile_ps] - [lindex [dict get $paths hold inside_tile] 0]}]
    set verdict [expr {$loss >= 4.0 && $loss <= 6.0 ? "inside" : "outside"}]
    result hold_inside_tile_loss_ps [format %.1f $loss] $verdict the planned 4 to 6
  }
}
progress compared

# Measure the mean clock arrival at the top registers, the SRAM clock pins
# and the tiles' registers, as the top's clock tree balanced them.
if {$level eq "dre"} {
  set groups [dict create top_registers {} srams {} tile_registers {}]
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies clk]} {
    error "flat: clk reaches no register"
  }
  dict for {pin corners} [dict get $latencies clk] {
    set name [get_full_name $pin]
    set arrival [expr {[lindex [dict values $corners] 0] * 1e12}]
    if {[level_of $name] ne "top"} {
      dict lappend groups tile_registers $arrival
    } elseif {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} {
      dict lappend groups srams $arrival
    } else {
      dict lappend groups top_registers $arrival
    }
  }
  set means {}
  dict for {group times} $groups {
    if {![llength $times]} {
      error "flat: no clock arrives at the $group"
    }
    set times [lsort -real $times]
    dict set means $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    result clock_${group}_ps [format "pins %d min %.1f mean %.1f max %.1f" [llength $times] \
      [lindex $times 0] [dict get $means $group] [lindex $times end]]
  }
  set registers [dict get $means top_registers]
  set flat_lead [format %.1f [expr {$registers - [dict get $means srams]}]]
  set flat_offset [format %.1f [expr {[dict get $means tile_registers] - $registers}]]
  set stream [open $top_figures]
  set text [read $stream]
  close $stream
  set own_lead none
  set own_offset none
  regexp -line "^clk $corner sram_lead_ps (\\S+) tile_register_offset_ps (\\S+)" $text -> own_lead own_offset
  compare clock_sram_lead_ps $own_lead $flat_lead
  compare clock_tile_register_offset_ps $own_offset $flat_offset
  progress "clock measured"
}

# write the results
set stream [open $result_file w]
puts $stream [join $results \n]
close $stream
progress done
