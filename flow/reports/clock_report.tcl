# Clock tree report

set level $::env(REPORT_LEVEL)
set database $::env(REPORT_DB)
set parasitics $::env(REPORT_SPEF)
set constraints $::env(REPORT_SDC)
set output $::env(REPORT_OUT)
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : ""}]
set script [info script]

# read the cells, three corners at the tile and two at the top
if {$level eq "tile"} {
  source [file dirname [info script]]/tile_corners.tcl
  set corners {ss tt ff}
} elseif {$level eq "top"} {
  source flow/top/corners.tcl
  set corners {ss ff}
} else {
  error "clock_report: REPORT_LEVEL must be tile or top, not '$level'"
}

if {![file exists $database]} {
  error "clock_report: no database at $database"
}
read_db $database
set block [ord::get_db_block]

# Apply a damage, to see the report fail. The SPEF moves away, the clock
# port leaves its net, or the SRAM clock pins leave theirs.
switch $damage {
  "" {}
  no_spef { set parasitics $parasitics.missing }
  stopped_clock { [$block findBTerm clk] disconnect }
  sram_clock_off {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        [$inst findITerm clk] disconnect
      }
    }
  }
  default { error "clock_report: unknown damage $damage" }
}

# Read the SDC after the parasitics, so that its port budgets count from the
# mean arrival on these wires. Without a SPEF the wires are estimated from
# placement, with the clock nets on M5 as the trees were built.
proc read_constraints {file} {
  tee -variable messages -quiet [list read_sdc $file]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $messages]
  if {[llength $warnings]} {
    error "clock_report: [llength $warnings] STA warnings in $file: [lindex $warnings 0]"
  }
}
set ::clock_tree_built 1
if {$parasitics ne ""} {
  if {![file exists $parasitics]} {
    error "clock_report: no SPEF at $parasitics"
  }
  foreach corner $corners {
    read_spef -corner $corner $parasitics
  }
  read_constraints $constraints
  set wires "SPEF $parasitics"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  read_constraints $constraints
  estimate_parasitics -placement
  set wires "placement estimates"
}
puts "clock_report: timing $database with $wires and $constraints"

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc statistics {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Take the arrival at every register clock pin, midway between early and
# late, as the sign-off measures it. Macros are timed apart below.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict size $latencies]} {
  error "clock_report: no clock reaches a register"
}
foreach clock [all_clocks] {
  if {![dict exists $latencies [get_name $clock]]} {
    error "clock_report: clock [get_name $clock] reaches no register"
  }
}
set lines [list "Report of $script on $database" "Wires: $wires" "Constraints: $constraints" ""]

# tabulate the arrivals per clock and corner
lappend lines "Clock arrival at the registers (ps, from the clock port with the SDC's driving cell)" ""
lappend lines [format "%-8s %-6s %9s %8s %8s %8s %8s" clock corner registers min mean max spread]
set means {}
set spreads {}
dict for {clock pins} $latencies {
  foreach corner $corners {
    set times [lmap {pin arrivals} $pins { ps [dict get $arrivals $corner] }]
    lassign [statistics $times] count low mean high spread
    dict set means $clock $corner $mean
    dict set spreads $clock $corner $spread
    lappend lines [format "%-8s %-6s %9d %8.1f %8.1f %8.1f %8.1f" $clock $corner $count $low $mean $high $spread]
    puts [format "clock_report: %s %s, %d registers, mean %.1f ps, spread %.1f ps" $clock $corner $count $mean $spread]
  }
}
lappend lines ""

# The insertion is the mean arrival and the skew the spread over every
# register, which bounds the skew of any pair that times a path.
lappend lines "Insertion and skew (ps)" ""
if {$level eq "tile"} {
  set insertion_target 200.0
  set skew_target 30.0
  lappend lines [format "%-8s %-6s %9s %-8s %8s %-8s" clock corner insertion "<= 200" skew "<= 30"]
} else {
  lappend lines [format "%-8s %-6s %9s %8s" clock corner insertion skew]
}
set missed {}
dict for {clock corner_means} $means {
  foreach corner $corners {
    set insertion [dict get $corner_means $corner]
    set skew [dict get $spreads $clock $corner]
    if {$level eq "tile"} {
      set insertion_verdict [expr {$insertion <= $insertion_target ? "met" : "not met"}]
      set skew_verdict [expr {$skew <= $skew_target ? "met" : "not met"}]
      if {$insertion_verdict ne "met"} { lappend missed "insertion $clock $corner" }
      if {$skew_verdict ne "met"} { lappend missed "skew $clock $corner" }
      lappend lines [format "%-8s %-6s %9.1f %-8s %8.1f %-8s" $clock $corner $insertion $insertion_verdict $skew $skew_verdict]
    } else {
      lappend lines [format "%-8s %-6s %9.1f %8.1f" $clock $corner $insertion $skew]
    }
  }
}
if {$level eq "tile"} {
  lappend lines ""
  if {[llength $missed]} {
    lappend lines "Tree targets NOT MET: [join $missed {, }]."
  } else {
    lappend lines "Tree targets met at every corner (insertion at most 200 ps, skew at most 30 ps)."
  }
  puts "clock_report: tree targets [expr {[llength $missed] ? "not met: [join $missed {, }]" : "met"}]"
}
lappend lines ""

# Time the macros at the top. The SRAMs must lead the registers in front of
# their inputs by about 60 ps, and the tiles' registers (clock pin plus the
# insertion of the tile's view) should sit at the top registers' mean.
if {$level eq "top"} {
  set tile_delays [dict create ss [tile_insertion $::env(TOP_TILE_LIB)] ff [tile_insertion $::env(TOP_TILE_FAST_LIB)]]
  set groups [report_arrivals clock_report $::env(REPORT_WORK)/dre_arrivals.txt $tile_delays]

  # tabulate the groups
  lappend lines "Clock clk by group of sinks (ps, tile registers are the tile clock pin plus the view's insertion)" ""
  lappend lines [format "%-6s %-15s %6s %8s %8s %8s %8s" corner group pins min mean max spread]
  foreach line $groups {
    if {[regexp {^clk (\S+) (\S+) pins (\d+) min_ps (\S+) mean_ps (\S+) max_ps (\S+) spread_ps (\S+)$} $line \
        -> corner group count low mean high spread]} {
      lappend lines [format "%-6s %-15s %6d %8.1f %8.1f %8.1f %8.1f" $corner $group $count $low $mean $high $spread]
    } elseif {[regexp {^clk (\S+) sram_lead_ps (\S+) tile_register_offset_ps (\S+)$} $line -> corner lead offset]} {
      dict set group_offsets $corner [list $lead $offset]
    } else {
      error "clock_report: unexpected line from report_arrivals: $line"
    }
  }
  lappend lines ""
  lappend lines [format "%-6s %28s %32s" corner "SRAM lead on the register mean" "tile registers after the mean"]
  foreach corner $corners {
    lassign [dict get $group_offsets $corner] lead offset
    lappend lines [format "%-6s %28.1f %32.1f" $corner $lead $offset]
  }
  lappend lines ""

  # Find the registers in front of each SRAM through any logic, and take
  # the SRAM's lead on their mean arrival.
  set clock_pins [dict get $latencies clk]
  set pin_arrivals {}
  dict for {pin arrivals} $clock_pins {
    dict set pin_arrivals [get_full_name $pin] $arrivals
  }
  set srams [get_cells -filter "ref_name == fakeram_256x128" *]
  if {![llength $srams]} {
    error "clock_report: no SRAM in $database"
  }
  lappend lines "SRAM lead on the registers in front of its inputs (ps, plan about 60)" ""
  lappend lines [format "%-28s %-6s %9s %10s %13s %8s" SRAM corner "clock pin" registers "their mean" lead]
  set leads {}
  foreach name [lsort -dictionary [lmap sram $srams { get_full_name $sram }]] {
    set inputs [lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "clk"} continue
      set pin
    }]
    set fronts [lmap pin [get_fanin -to $inputs -flat -startpoints_only] {
      set pin_name [get_full_name $pin]
      if {![dict exists $pin_arrivals $pin_name]} continue
      set pin_name
    }]
    if {![llength $fronts]} {
      error "clock_report: no clocked register drives the inputs of $name"
    }
    foreach corner $corners {
      set arrival [clock_arrival [get_pins $name/clk] $corner]
      if {$arrival eq ""} {
        error "clock_report: no clk arrives at $name/clk"
      }
      set front [lindex [statistics [lmap pin $fronts { ps [dict get $pin_arrivals $pin $corner] }]] 2]
      set lead [expr {$front - $arrival}]
      dict lappend leads $corner $lead
      lappend lines [format "%-28s %-6s %9.1f %10d %13.1f %8.1f" $name $corner $arrival [llength $fronts] $front $lead]
    }
  }
  lappend lines ""
  lappend lines [format "%-6s %8s %8s %8s" corner "min lead" "mean" "max"]
  foreach corner $corners {
    lassign [statistics [dict get $leads $corner]] count low mean high
    lappend lines [format "%-6s %8.1f %8.1f %8.1f" $corner $low $mean $high]
    puts [format "clock_report: SRAM lead at %s %.1f to %.1f ps, mean %.1f ps" $corner $low $high $mean]
  }
  lappend lines ""

  # Split the top registers by whether a clock gate lies on their branch,
  # since a gated register must arrive with its ungated neighbours.
  set block [ord::get_db_block]
  set split [dict create gated {} ungated {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    set kind [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] ? "gated" : "ungated"}]
    dict lappend split $kind [$inst getName]
  }
  lappend lines "Top registers with and without a clock gate on their branch (ps)" ""
  lappend lines [format "%-6s %-10s %6s %8s %8s %8s %8s" corner group pins min mean max spread]
  foreach corner $corners {
    foreach kind {ungated gated} {
      set times {}
      foreach name [dict get $split $kind] {
        set time [clock_arrival [get_pins $name/CLK] $corner]
        if {$time ne ""} { lappend times $time }
      }
      if {![llength $times]} {
        error "clock_report: no clk arrives at the $kind registers"
      }
      lassign [statistics $times] count low mean high
      lappend lines [format "%-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $corner $kind $count $low $mean $high [expr {$high - $low}]]
    }
  }
  lappend lines ""

  # list each tile against the top registers' mean
  lappend lines "Tile registers against the top registers' mean (ps)" ""
  lappend lines [format "%-12s %-6s %9s %10s %10s %8s" tile corner "clock pin" insertion registers offset]
  set tiles [get_cells -filter "ref_name == dre_tile" *]
  if {![llength $tiles]} {
    error "clock_report: no tile in $database"
  }
  foreach name [lsort -dictionary [lmap tile $tiles { get_full_name $tile }]] {
    foreach corner $corners {
      set arrival [clock_arrival [get_pins $name/clk] $corner]
      if {$arrival eq ""} {
        error "clock_report: no clk arrives at $name/clk"
      }
      set delay [dict get $tile_delays $corner]
      set registers [expr {$arrival + $delay}]
      lappend lines [format "%-12s %-6s %9.1f %10.1f %10.1f %8.1f" $name $corner $arrival $delay $registers \
        [expr {$registers - [dict get $means clk $corner]}]]
    }
  }
  lappend lines ""
}

# Collect the registers at ports: those that capture from an input through
# logic, and those that launch into an output. Ends bounded by
# set_max_delay (the asynchronous resets and crossings) have no clock
# relation and are left out.
set port_registers {}
set limit 200000
set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count $limit \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $ends] >= $limit} {
  error "clock_report: more than $limit ends from the inputs"
}
foreach end $ends {
  if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
  dict set port_registers [get_full_name [[$end target_clk_path] pin]] input 1
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  dict set port_registers [get_full_name $pin] output 1
}

# Compare each with the mean of its clock. Registers that are no sink
# (input ports, macros) drop out here.
set clock_of {}
dict for {clock pins} $latencies {
  dict for {pin arrivals} $pins {
    dict set clock_of [get_full_name $pin] [list $clock $arrivals]
  }
}
set rows {}
set worst {}
set over {}
dict for {pin sides} $port_registers {
  if {![dict exists $clock_of $pin]} continue
  lassign [dict get $clock_of $pin] clock arrivals
  set offsets {}
  set largest 0.0
  foreach corner $corners {
    set offset [expr {[ps [dict get $arrivals $corner]] - [dict get $means $clock $corner]}]
    lappend offsets $offset
    set largest [expr {max($largest, abs($offset))}]
    if {![dict exists $worst $corner] || abs($offset) > [dict get $worst $corner]} {
      dict set worst $corner [expr {abs($offset)}]
    }
    if {abs($offset) > 30.0} { dict incr over $corner }
  }
  lappend rows [list $largest [regsub {/[^/]+$} $pin {}] $clock [join [dict keys $sides] +] $offsets]
}
if {![llength $rows]} {
  error "clock_report: no register at a port"
}

lappend lines "Registers at ports against the mean arrival of their clock (plan: within 30 ps)" ""
lappend lines [format "%-6s %10s %13s %11s %s" corner registers "worst offset" "over 30 ps" verdict]
foreach corner $corners {
  set count [expr {[dict exists $over $corner] ? [dict get $over $corner] : 0}]
  set verdict [expr {$count ? "not met" : "met"}]
  lappend lines [format "%-6s %10d %13.1f %11d %s" $corner [llength $rows] [dict get $worst $corner] $count $verdict]
  puts [format "clock_report: %d registers at ports, worst offset %.1f ps at %s, %d over 30 ps" \
    [llength $rows] [dict get $worst $corner] $corner $count]
}
lappend lines ""
set header [format "%-58s %-8s %-13s" register clock side]
foreach corner $corners {
  append header [format " %8s" $corner]
}
lappend lines $header
foreach row [lsort -real -decreasing -index 0 [lsort -index 1 $rows]] {
  lassign $row largest pin clock sides offsets
  set line [format "%-58s %-8s %-13s" $pin $clock $sides]
  foreach offset $offsets {
    append line [format " %8.1f" $offset]
  }
  lappend lines $line
}

set file [open $output w]
puts $file [join [lmap line $lines { string trimright $line }] \n]
close $file
puts "clock_report: wrote $output"
