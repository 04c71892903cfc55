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

# Swap the LVT logic on each path with less than 3 ps of hold at FF to RVT.
# The footprint is the same, so the routed wires stay, and the final stage
# runs again with the list. The routed top missed hold by 1.9 ps into an
# SRAM's inputs in the clean build, where the ECO's hold repair had left
# 5 ps on the route stage's extraction.
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  foreach end [find_timing_paths -path_delay min -scenes ff -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end slack] >= 3e-12} break
    foreach pin [[$end path] pins] {
      set pin_name [get_full_name $pin]
      set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
      if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [string match clk* [$inst getName]]} continue
      if {![string match *_ASAP7_75t_L [$master getName]]} continue
      set slower [regsub {_L$} [$master getName] _R]
      replace_cell [get_cells -of_objects $pin] [lindex [get_lib_cells */$slower] 0]
      dict set swaps [$inst getName] $slower
      incr changed
    }
  }
  puts "hold swap: round $round swapped $changed cells"
  if {!$changed} break
}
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
