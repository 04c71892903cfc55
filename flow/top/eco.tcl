# Top-level timing ECO on the routed database

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../steps.tcl
read_db $build/route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
top_dont_use
source [file dirname [info script]]/route_layers.tcl
set block [ord::get_db_block]
set stage_start [clock seconds]
set results {}

# Time the routed top on the route stage's extraction. Extracting in this
# session left a block on which the detailed router crashed (exit 139).
foreach corner {ss ff} {
  read_spef -corner $corner $build/route.spef
}
set ::clock_tree_built 1
top_read_sdc $::env(TOP_SDC)
lappend results {*}[report_corners "eco: extracted"]

# note every cell's place, to find the nets that the repair touches
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# Swap the logic behind out_ready to SLVT. Its paths into the collector's
# output and skid flops are the only setup misses left after routing, and
# a repair with a setup margin stopped here with RSZ-0074 in R12. A swap of
# flavor keeps the footprint, so every wire stays as routed. Hold buffers
# keep their flavor.
set db [ord::get_db]
set nets [list [[$block findBTerm out_ready] getNet]]
set seen {}
set swapped 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $seen $name] || [$inst findITerm CLK] ne "NULL"} continue
    dict set seen $name 1
    set master [[$inst getMaster] getName]
    if {![string match hold* $name] && [string match *_ASAP7_75t_L $master]} {
      $inst swapMaster [$db findMaster [regsub {_L$} $master _SL]]
      incr swapped
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
lappend results "out_ready_cells_swapped $swapped"
puts "eco: $swapped cells behind out_ready swapped to SLVT"

# Move each register whose clock pin hangs on a branch of a clock tree (a
# net that also drives the tree's buffers) to the nearest leaf buffer on
# that branch. The tree builder left u_bank_15.sram_addr[7] on a branch of
# region s3, 50 um from its driver among 15 leaf buffers, and its clock pin
# took 68.4 ps of slew at TT against the limit of 60 (R21). Both nets are
# routed again below, and the repairs time the register on its new leaf.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [expr {[[$iterm getNet] getSigType] eq "CLOCK"}]
    }
  }
  return 0
}
proc leaf_net {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set sink [$load getInst]
      if {[[$sink getMaster] isBlock] || [drives_clock $sink]} { return NULL }
    }
    return $net
  }
  return NULL
}
set clock_touched {}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    } elseif {[drives_clock $inst] && [leaf_net $inst] ne "NULL"} {
      lappend leaves $inst
    }
  }
  if {![llength $leaves]} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best {}
    set best_distance {}
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set leaf [leaf_net $best]
    $iterm disconnect
    $iterm connect $leaf
    dict set clock_touched [$net getName] $net
    dict set clock_touched [$leaf getName] $leaf
    incr moved
    puts [format "eco: %s moved from branch %s to leaf %s, %.1f um from its buffer" \
      [[$iterm getInst] getName] [$net getName] [$leaf getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
}
lappend results "registers_moved_to_leaves $moved"

# Repair setup at SS and then hold at both corners. The hold margin covers
# the difference between this extraction and sign-off's, and the setup
# margin keeps hold buffers off the paths that the swap sped up.
# Slew is repaired with the route stage's margin of 10%: on R15's final
# extraction 21 pins came within 10% of the 320 ps limit and one tile
# output, u_tile_4/bank1_wdata[103] into a bank register, passed it by
# 0.8 ps, after a repair here without margin had left it.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100
if {[catch {repair_timing -hold -setup_margin 10 -hold_margin 5 -repair_tns 100 -max_buffer_percent 10} message]} {
  puts "eco: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose

# Drop the wires of every net on a new, moved or resized cell, so that the
# router connects them again.
set touched $clock_touched
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
lappend results "eco_nets_rerouted [dict size $touched]"
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Save the repaired block before routing. The router can stop with
# DRT-1231 on the pin of a net that the repair did not touch, and routing
# again in the same session then left 277 markers. eco_retry.tcl routes
# the saved block again in a session of its own.
write_db $build/eco_placed.odb
set report [open $reports/eco_placed.txt w]
puts $report [join $results \n]
close $report

# route in detail
set violations [route_in_detail eco]
lappend results "router_violations $violations"
lappend results "hold_buffers [count_hold_buffers $block]" "run_time_s [expr {[clock seconds] - $stage_start}]"

set report [open $reports/eco.txt w]
puts $report [join $results \n]
close $report
puts "eco: [join $results {, }]"

write_db $build/eco.odb
