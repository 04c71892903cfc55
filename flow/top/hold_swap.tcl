# Hold repair by flavor swap on the routed top

source [file dirname [info script]]/corners.tcl
read_db $build/final.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# time the final database on its own extraction
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
top_read_sdc $::env(TOP_SDC)
report_corners "hold swap: before"

# Swap the LVT buffers that drive register clock pins with over 58 ps of
# slew at SS to SLVT, which sharpens their own edge. One gated leaf of the
# collector spreads over 28 um in the clean build and reached 60.8 ps at TT
# against 60 ps, almost all of it in the wire. Hold is then timed with
# the faster edge.
set swaps {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] < 58.0} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set name [string map {[ \\[ ] \\]} [get_full_name $cell]]
    if {[$block findInst $name] eq "NULL"} {
      error "hold swap: no cell [get_full_name $cell] in the database"
    }
    set master [get_property $cell ref_name]
    if {[dict exists $swaps $name] || ![string match BUF*_ASAP7_75t_L $master]} continue
    set faster [regsub {_L$} $master _SL]
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
    dict set swaps $name $faster
    puts "hold swap: $name to $faster for the clock slew at [get_full_name $pin]"
  }
}
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
puts [format "hold swap: register clock slew at most %.1f ps at SS" $clock_slew]
set results [report_corners "hold swap: clock buffers swapped"]

# Swap the LVT logic on each path with less than 4 ps of hold at FF to RVT.
# The footprint is the same, so the routed wires stay, and the final stage
# runs again with the list. The routed top missed hold by 1.9 ps into an
# SRAM's inputs in the clean build, where the ECO's hold repair had left
# 5 ps on the route stage's extraction. A path with no LVT logic, such as a
# scan path from one register's output straight to the next one's SI, gets
# its launching register swapped instead, where that register keeps 20 ps
# of setup at SS: in R15 such a path into the collector kept 0.6 ps.
set hold_target 4e-12
set flop_setup_margin 20e-12
proc swappable {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match clk* [$inst getName]]
                && [string match *_ASAP7_75t_L [$master getName]]}]
}
# the database's instance of a pin, whose name escapes the brackets
proc db_inst {block pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} { return NULL }
  return [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
}
proc swap_to_rvt {inst pin} {
  upvar swaps swaps
  set slower [regsub {_L$} [[$inst getMaster] getName] _R]
  replace_cell [get_cells -of_objects $pin] [lindex [get_lib_cells */$slower] 0]
  dict set swaps [$inst getName] $slower
}
set flops_swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  # a timing query frees the path ends of the one before, so the launching
  # registers are only listed here and judged after the walk
  set registers {}
  foreach end [find_timing_paths -path_delay min -scenes ff -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end slack] >= $hold_target} break
    set logic 0
    foreach pin [[$end path] pins] {
      set inst [db_inst $block $pin]
      if {$inst eq "NULL" || [$inst findITerm CLK] ne "NULL" || ![swappable $inst]} continue
      if {![dict exists $swaps [$inst getName]]} {
        swap_to_rvt $inst $pin
        incr changed
        incr logic
      }
    }
    if {$logic} continue
    set start [get_property $end startpoint]
    set inst [db_inst $block $start]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [dict exists $swaps [$inst getName]] || ![swappable $inst]} continue
    dict set registers [$inst getName] [list $inst $start [get_full_name [get_property $end endpoint]]]
  }
  dict for {name entry} $registers {
    lassign $entry inst start endpoint
    set setup_path [lindex [find_timing_paths -from $start -path_delay max -scenes ss] 0]
    if {$setup_path ne "" && [$setup_path slack] < $flop_setup_margin} {
      puts "hold swap: $name kept, [sta::format_time [$setup_path slack] 1] ps of setup at SS"
      continue
    }
    swap_to_rvt $inst $start
    puts "hold swap: $name to RVT for hold at $endpoint"
    incr changed
    incr flops_swapped
  }
  puts "hold swap: round $round swapped $changed cells"
  if {!$changed} break
}
puts "hold swap: $flops_swapped launching registers swapped"
set results [report_corners "hold swap: after"]

# stop if the swap cost setup or left hold
set setup [[lindex [find_timing_paths -path_delay max -scenes ss -sort_by_slack] 0] slack]
set hold [[lindex [find_timing_paths -path_delay min -scenes ff -sort_by_slack] 0] slack]
if {$setup < 0 || $hold < 0} {
  error "hold swap: setup [sta::format_time $setup 1] ps at SS, hold [sta::format_time $hold 1] ps at FF after the swap"
}

# list the swaps for the final stage, none if hold is met
set list [open $build/hold_swaps.txt w]
dict for {name master} $swaps {
  puts $list [list $name $master]
}
close $list
puts "hold swap: [dict size $swaps] cells to swap"
