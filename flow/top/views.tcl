# Top abstract and timing views

set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set corner [string toupper $::env(CORNER)]
set corner_name [string tolower $corner]
set database $::env(VIEWS_DB)
set parasitics $::env(VIEWS_SPEF)
set constraints $::env(VIEWS_SDC)
set views $::env(VIEWS_OUT)
set tile_lib $::env(VIEWS_TILE_LIB)
set comparison $::env(VIEWS_COMPARISON)
set_thread_count $::env(THREADS)

foreach file [list $database $parasitics $constraints $tile_lib] {
  if {![file exists $file]} {
    error "views: no file at $file"
  }
}

source $platform/liberty_suppressions.tcl

# read the cells of this corner only
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                   OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                   SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}

# The SRAM has a typical view only and serves every corner.
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $tile_lib

read_db $database
read_spef $parasitics

# The two clocks meet only at crossings bounded by set_max_delay, so their
# lack of a common period is expected.
suppress_message STA 1010

# Read the SDC after the SPEF, so that the port budgets count from the mean
# clock arrival on the extracted wires. Stop on any STA warning, such as a
# name that matches nothing.
set ::clock_tree_built 1
tee -variable messages -quiet [list read_sdc $constraints]
puts -nonewline $messages
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $messages]
if {[llength $warnings]} {
  error "views: [llength $warnings] STA warnings in $constraints"
}
puts "views: timed [file tail $database] with [file tail $parasitics] at $corner"

proc worst_end {args} {
  set end [lindex [find_timing_paths {*}$args -sort_by_slack] 0]
  if {$end eq ""} {
    error "views: no path for $args"
  }
  return $end
}

# Setup or hold that the full design asks of an input, in the view's terms:
# data delay from the port to the register, less the capture clock latency,
# plus the register's own check.
proc input_check {port edge check} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set end [worst_end -${edge}_from [get_ports $port] -path_delay $side]
  set points [get_property $end points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set latency [expr {[$end target_clk_delay] * 1e12}]
  set margin [expr {[$end margin] * 1e12}]
  if {$check eq "setup"} {
    return [expr {$delay - $latency + $margin}]
  }
  return [expr {$latency - $delay + $margin}]
}

# arrival at an output from the clock edge at the clock port
proc output_arrival {port edge side} {
  set end [worst_end -${edge}_to [get_ports $port] -path_delay $side]
  return [get_property [lindex [get_property $end points] end] arrival]
}

# Return the load index and the values of one table of a pin's arc in the
# written view.
proc view_table {text pin type table} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "views: no pin $pin in the view"
  }
  set block [string range $text $start end]
  if {[regexp -indices {\n\s*(?:pin|bus)\(} [string range $block 1 end] next]} {
    set block [string range $block 0 [lindex $next 0]]
  }
  set arc [string first "timing_type : $type;" $block]
  if {$arc < 0} {
    error "views: no $type arc on $pin"
  }
  set arc [string range $block $arc end]
  if {[regexp -indices {timing_type} [string range $arc 1 end] next]} {
    set arc [string range $arc 0 [lindex $next 0]]
  }
  set pattern [format {%s\([^)]*\)\s*\{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)} $table]
  if {![regexp $pattern $arc -> index values]} {
    error "views: no $table on the $type arc of $pin"
  }
  return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
}

# Interpolate a table at a load, straight past its ends.
proc at_load {table load} {
  lassign $table index values
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set segment 0
  while {$segment < [llength $index] - 2 && $load > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr {$segment + 1}]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr {$segment + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Earliest and latest arrival at any clock sink from OpenSTA, with the
# tiles' insertion after their clock pins (report_clock_latency
# -include_internal_latency), for a rising edge
proc clock_tree_path {clock} {
  tee -variable report -quiet [list report_clock_latency -clock $clock -include_internal_latency -digits 3]
  if {![regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $report -> early late]} {
    error "views: no latency of $clock"
  }
  return [list $early $late]
}

# The tile's own insertion after its clock pin, from its view: a dict of
# min and max, each of rise and fall, in ps
set tile_file [open $tile_lib]
set tile_text [read $tile_file]
close $tile_file
set tile_insertion {}
foreach side {min max} {
  foreach edge {rise fall} {
    dict set tile_insertion $side $edge [at_load [view_table $tile_text clk ${side}_clock_tree_path cell_$edge] 0]
  }
}

# Earliest and latest arrival of each edge of a clock at its sinks, in ps:
# the clock pins of the registers and SRAMs, and of each tile plus the
# tile's insertion, as a dict of min and max, each of rise and fall. Walked
# pin by pin, apart from report_clock_latency.
proc clock_sinks {clock} {
  global tile_insertion
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      foreach edge {rise fall} {
        dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
          lassign $key name corner source
          if {$name ne $clock} continue
          set time [expr {$time * 1e12}]
          if {$cell eq "dre_tile"} {
            set time [expr {$time + [dict get $tile_insertion $side $edge]}]
          }
          if {![dict exists $found $side $source]} {
            dict set found $side $source $time
          } else {
            dict set found $side $source [tcl::mathfunc::$side $time [dict get $found $side $source]]
          }
        }
      }
    }
  }
  foreach side {min max} {
    foreach edge {rise fall} {
      if {![dict exists $found $side $edge]} {
        error "views: no $side $edge arrival of $clock at a sink"
      }
    }
  }
  return $found
}

proc measure {inputs outputs clocks} {
  set values {}
  foreach {port clock} $inputs {
    foreach check {setup hold} {
      foreach edge {rise fall} {
        dict set values $port $check $edge [input_check $port $edge $check]
      }
    }
  }
  foreach {port clock} $outputs {
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set values $port $side $edge [output_arrival $port $edge $side]
      }
    }
  }
  foreach clock $clocks {
    dict set values $clock tree [clock_tree_path $clock]
    dict set values $clock sinks [clock_sinks $clock]
    dict set values $clock mean [mean_clock_arrival $clock]
  }
  return $values
}

# One corner per session, because with several loaded a fast view takes the
# slow clock-to-output.
set library $views/dre_$corner_name.lib
write_timing_model -library_name dre_$corner_name $library
puts "views: wrote [file tail $library]"

# Load the outputs as the interface does, and read the SPEF again, because
# a load set after it is timed wrongly until then.
set load 5
set_load $load [all_outputs]
read_spef $parasitics

# measure a few arcs on the full design with the SDC's variation
set inputs {in_valid clk out_ready clk cfg_req cfg_clk}
set outputs {in_ready clk out_valid clk cfg_ack cfg_clk}
set clocks {clk cfg_clk}
set variation [measure $inputs $outputs $clocks]

# measure them again without the variation
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeram_256x128]
set nominal [measure $inputs $outputs $clocks]

# write_timing_model can give a clock's max_clock_tree_path as a tile's
# clock pin without the tile's insertion: on R22's final database at SS it
# wrote 279.0 ps, u_tile_2/clk, for a rising edge, below the min path of
# 357.5 ps and ahead of the top's own registers, where that tile's
# registers lie at 466.7 ps. Write the arrivals at the sinks without OCV,
# tiles with their insertion, into every clock tree path of the view, so
# that the view gives the earliest and the latest sink.
proc set_view_value {text pin type table value} {
  set start [string first "pin(\"$pin\")" $text]
  set arc [string first "timing_type : $type;" $text $start]
  if {$start < 0 || $arc < 0} {
    error "views: no $type arc on $pin to write"
  }
  if {![regexp -indices -start $arc [format {%s\(scalar\)\s*\{\s*values\("([^"]*)"\)} $table] $text -> value_at]} {
    error "views: no scalar $table on the $type arc of $pin to write"
  }
  lassign $value_at first last
  return [string replace $text $first $last [format %.5f $value]]
}

set file [open $library]
set text [read $file]
close $file
foreach clock $clocks {
  foreach side {min max} {
    foreach edge {rise fall} {
      set was [at_load [view_table $text $clock ${side}_clock_tree_path cell_$edge] 0]
      set value [dict get $nominal $clock sinks $side $edge]
      set text [set_view_value $text $clock ${side}_clock_tree_path cell_$edge $value]
      puts [format "views: %s %s_clock_tree_path cell_%s %.1f ps, was %.1f" $clock $side $edge $value $was]
    }
  }
}
set file [open $library w]
puts -nonewline $file $text
close $file

# transition at the clock pins under the interface's driver
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $clocks]
set transitions [lmap clock $clocks { format "%s %.1f" $clock [get_property [get_ports $clock] slew_max] }]

# abstract and netlist, the same at every corner
if {$corner eq "SS"} {
  set block [ord::get_db_block]

  # Give the supplies pins on the M9 straps, where the SoC's bumps land.
  # The database has no supply terminals, because the drop analysis feeds
  # the straps directly. This session writes no database.
  foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "views: no $name net in $database"
    }
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    if {!$straps} {
      error "views: $name has no M9 strap"
    }
    $bpin setPlacementStatus FIRM
    puts "views: $name pin on $straps M9 straps"
  }
  write_abstract_lef -bloat_occupied_layers $views/dre.lef
  puts "views: wrote dre.lef"

  # drop taps and fill from the netlist
  set physical_only {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical_only} {
      lappend physical_only $master
    }
  }
  write_verilog -remove_cells $physical_only $views/dre.v
  puts "views: wrote dre.v without [join [lsort $physical_only] {, }]"
}

set file [open $library]
set text [read $file]
close $file

# Tabulate each arc against the full design. A positive optimism means
# that the view promises more than the full design gives.
set lines [list "Corner $corner: cells at $corner, tile view [file tail $tile_lib], SRAM typical" ""]
set optimism [dict create setup {} hold {} late {} early {} nominal {}]
lappend lines "Inputs, setup and hold (ps): data delay less capture latency plus the register's check"
lappend lines [format "%-10s %-8s %-6s %-5s %8s %8s %8s %10s" port clock check edge view OCV "no OCV" optimism]
foreach {port clock} $inputs {
  foreach check {setup hold} {
    foreach edge {rise fall} {
      set view [at_load [view_table $text $port ${check}_rising ${edge}_constraint] 0]
      set full [dict get $variation $port $check $edge]
      set plain [dict get $nominal $port $check $edge]
      lappend lines [format "%-10s %-8s %-6s %-5s %8.1f %8.1f %8.1f %10.1f" $port $clock $check $edge \
        $view $full $plain [expr {$full - $view}]]
      dict lappend optimism $check [expr {$full - $view}]
      dict lappend optimism nominal [expr {abs($view - $plain)}]
    }
  }
}
lappend lines ""

lappend lines "Outputs, clock to output at $load fF (ps): the view's one table against the latest and the earliest arrival"
lappend lines [format "%-10s %-8s %-5s %-5s %8s %8s %8s %10s" port clock path edge view OCV "no OCV" optimism]
foreach {port clock} $outputs {
  foreach side {max min} {
    foreach edge {rise fall} {
      set view [at_load [view_table $text $port rising_edge cell_$edge] $load]
      set full [dict get $variation $port $side $edge]
      set plain [dict get $nominal $port $side $edge]
      set gap [expr {$side eq "max" ? $full - $view : $view - $full}]
      lappend lines [format "%-10s %-8s %-5s %-5s %8.1f %8.1f %8.1f %10.1f" $port $clock $side $edge \
        $view $full $plain $gap]
      if {$side eq "max"} {
        dict lappend optimism late $gap
        dict lappend optimism nominal [expr {abs($view - $plain)}]
      } else {
        dict lappend optimism early $gap
      }
    }
  }
}
lappend lines ""

lappend lines "Clocks (ps): the view's clock tree paths of a rising edge, written from the sinks' arrivals without OCV, against report_clock_latency -include_internal_latency, and the registers' mean"
lappend lines [format "%-8s %-5s %8s %8s %8s" clock side view OCV "no OCV"]
foreach clock $clocks {
  foreach side {min max} position {0 1} {
    set view [at_load [view_table $text $clock ${side}_clock_tree_path cell_rise] 0]
    set plain [lindex [dict get $nominal $clock tree] $position]
    lappend lines [format "%-8s %-5s %8.1f %8.1f %8.1f" $clock $side $view \
      [lindex [dict get $variation $clock tree] $position] $plain]
    dict lappend optimism nominal [expr {abs($view - $plain)}]
  }
  lappend lines [format "%-8s %-5s %8s %8.1f %8.1f" $clock mean - \
    [dict get $variation $clock mean] [dict get $nominal $clock mean]]
}
lappend lines "" "Transition at the clock pins with BUFx4_ASAP7_75t_R as driver (ps): [join $transitions {, }]" ""

# sum up the largest optimism of each kind
lassign [lmap kind {setup hold late early nominal} { tcl::mathfunc::max {*}[dict get $optimism $kind] }] \
  setup hold late early nominal
set summary [format "Optimism of the view at %s (ps): setup %.1f, hold %.1f, latest clock to output %.1f, earliest clock to output %.1f; without OCV within %.1f" \
  $corner $setup $hold $late $early $nominal]
lappend lines $summary
puts "views: $summary"

set file [open $comparison w]
puts $file [join $lines \n]
close $file
puts "views: wrote [file tail $comparison]"
