# Register file report

set database $::env(REPORT_DB)
set parasitics $::env(REPORT_SPEF)
set constraints $::env(REPORT_SDC)
set output $::env(REPORT_OUT)
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : ""}]
set script [info script]
set rf_pattern "u_window.*"

# apply a damage, to see the report fail
switch $damage {
  "" {}
  no_spef { set parasitics $parasitics.missing }
  empty_pattern { set rf_pattern "u_no_window.*" }
  moved_register {}
  default { error "rf_report: unknown damage $damage" }
}

# read the cells at three corners
source [file dirname [info script]]/tile_corners.tcl

if {![file exists $database]} {
  error "rf_report: no database at $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move one capture register to the core's corner, outside the fence.
if {$damage eq "moved_register"} {
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {[string match u_window.center_pixels* [$inst getName]]} {
      $inst setLocation [$core xMin] [$core yMin]
      puts "rf_report: moved [$inst getName] to the core's corner"
      break
    }
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# measure the register file's cells
set rf_cells {}
set box {}
foreach inst [$block getInsts] {
  if {![string match $rf_pattern [$inst getName]]} continue
  lappend rf_cells $inst
  set cell [$inst getBBox]
  if {![llength $box]} {
    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  }
  lassign $box x0 y0 x1 y1
  set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
    [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
}
if {![llength $rf_cells]} {
  error "rf_report: no cell matches $rf_pattern"
}
puts "rf_report: [llength $rf_cells] register file cells"

# measure the fence
set region [$block findRegion window_rf]
if {$region eq "NULL" || ![llength [$region getBoundaries]]} {
  error "rf_report: no window_rf fence in $database"
}
set fence [lindex [$region getBoundaries] 0]
set fence_box [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]

# every register file cell must lie inside the fence
set outside {}
foreach inst $rf_cells {
  set cell [$inst getBBox]
  if {[$cell xMin] < [$fence xMin] || [$cell yMin] < [$fence yMin] ||
      [$cell xMax] > [$fence xMax] || [$cell yMax] > [$fence yMax]} {
    lappend outside [$inst getName]
  }
}
if {[llength $outside]} {
  error "rf_report: register file cells outside the fence: [llength $outside] (first [lindex $outside 0])"
}

# Read the SDC after the SPEF, so that its port budgets count from the mean
# arrival on the extracted wires.
if {![file exists $parasitics]} {
  error "rf_report: no SPEF at $parasitics"
}
foreach corner {ss tt ff} {
  read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
tee -variable messages -quiet [list read_sdc $constraints]
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $messages]
if {[llength $warnings]} {
  error "rf_report: [llength $warnings] STA warnings in $constraints: [lindex $warnings 0]"
}
puts "rf_report: timing $database with $parasitics and $constraints"

# Split the register file's registers. The capture registers drive the
# ports center_pixels, up_pixels and down_pixels; every other register
# (storage, pair selects, slot roles) starts a read.
set starts {}
set captures {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![string match $rf_pattern $name]} continue
  if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
  if {[regexp {^u_window\.(center|up|down)_pixels\[} $name]} {
    lappend captures {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
  } else {
    lappend starts {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
}
if {![llength $starts] || ![llength $captures]} {
  error "rf_report: [llength $starts] read start registers and [llength $captures] capture registers found"
}
puts "rf_report: [llength $starts] registers start a read, [llength $captures] capture it"

# time the reads, setup at every corner and hold at FF
set results {}
foreach {check side corner} {setup max ss setup max tt setup max ff hold min ff} {
  set path [lindex [find_timing_paths -from $starts -to $captures -path_delay $side -scenes $corner -sort_by_slack] 0]
  if {$path eq ""} {
    error "rf_report: no $check path of the read at [string toupper $corner]"
  }
  set slack [expr {[$path slack] * 1e12}]
  set start [regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] {}]
  set end [regsub {/[^/]+$} [get_full_name [$path pin]] {}]
  lappend results [list $check $corner $slack $start $end]
  puts [format "rf_report: %s at %s %.1f ps, %s to %s" $check [string toupper $corner] $slack $start $end]
}

set lines [list "Report of $script on $database" "Wires: SPEF $parasitics" "Constraints: $constraints" ""]
lappend lines "Register file placement (um, cells are the instances matching $rf_pattern)" ""
lappend lines [format "%-8s %6s %9s %9s %9s %9s %8s %8s" item cells x0 y0 x1 y1 width height]
foreach {item count corners} [list cells [llength $rf_cells] $box fence - $fence_box] {
  lassign [lmap value $corners { um $value }] x0 y0 x1 y1
  lappend lines [format "%-8s %6s %9.3f %9.3f %9.3f %9.3f %8.3f %8.3f" $item $count $x0 $y0 $x1 $y1 \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
lappend lines "" "Every register file cell lies inside the fence." ""
lappend lines "Read paths, from [llength $starts] registers to the D pins of [llength $captures] capture registers" ""
lappend lines [format "%-6s %-6s %9s  %-44s %s" check corner "slack ps" startpoint endpoint]
foreach result $results {
  lassign $result check corner slack start end
  lappend lines [format "%-6s %-6s %9.1f  %-44s %s" $check $corner $slack $start $end]
}

set file [open $output w]
puts $file [join [lmap line $lines { string trimright $line }] \n]
close $file
puts "rf_report: wrote $output"
