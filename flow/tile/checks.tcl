# Tile checks after global placement
source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/5_global.odb"}]
set failures {}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every constraint must match an object and every endpoint a clock
tile_read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks}
puts -nonewline $setup_messages
if {[string trim $setup_messages] ne ""} {
  lappend failures "check_setup reports unconstrained or unclocked objects"
}

# macros must be placed inside the core, on the site grid, apart
set earlier_failures [llength $failures]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    lappend failures "macro $name is off the site grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro [$first getName] overlaps [$second getName]"
    }
  }
}
set macro_failures [expr {[llength $failures] - $earlier_failures}]

# every supply pin must be on its net, and each grid must hold together
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins unconnected"
}

# Legalize a copy in this session first, since global placement leaves the
# cells off the rows and so off the rails. The legalizer aborts on a macro
# outside the die, so a failed macro check skips this step.
if {$macro_failures == 0} {
  detailed_placement
  if {[catch {check_placement} message]} {
    lappend failures "placement cannot be legalized: $message"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/reports/ci_$net.rpt} message]} {
      lappend failures "power grid $net: $message"
    }
  }
}

# report
set sdc_name [file rootname [file tail $::env(CHECK_SDC)]]
set report [open $build/reports/ci_checks_$sdc_name.txt w]
puts $report "sdc $::env(CHECK_SDC)"
puts $report "macros [llength $macros]"
puts $report "unconnected_supply_pins $unconnected"
puts $report "failures [llength $failures]"
foreach failure $failures {
  puts $report "  $failure"
}
close $report
if {[llength $failures]} {
  foreach failure $failures {
    puts "checks: FAIL $failure"
  }
  error "[llength $failures] checks failed on $odb_file with $::env(CHECK_SDC)"
}
puts "checks: $odb_file passes with $::env(CHECK_SDC)"
