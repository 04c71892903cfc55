# Tile fill, final database and streams
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/../steps.tcl

read_db $build/route.odb
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap the LVT buffers of the scan enable tree to SLVT. Its paths into the SE
# pins are the only setup misses left after routing, and a swap of flavor
# keeps the footprint, so every wire stays as routed.
set db [ord::get_db]
set nets [list [$block findNet scan_en]]
set swapped 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUF\w*_ASAP7_75t_(L|SL)$} $master -> flavor]} continue
    if {$flavor eq "L"} {
      $inst swapMaster [$db findMaster [regsub {_L$} $master _SL]]
      incr swapped
    }
    lappend nets [[$inst findITerm Y] getNet]
  }
}
puts "finish: $swapped scan enable buffers swapped to SLVT"

# fill, connect the supplies and check the port buffers
fill_and_connect $block
check_port_buffers $block

# write the final views and stream the GDS
write_final
stream_gds dre_tile {} {}

# draw the routed tile
exec klayout -zz -rd gds=[file normalize $build]/final.gds -rd layers=$platform/KLayout/asap7.lyp \
  -rd png=$reports/final.png -r $::env(FLOW_DIR)/layout_picture.py

# extract at both corners
extract_final

# Read the SDC on the extracted wires, so that the port budgets count from
# the mean clock arrival as sign-off measures it.
set ::clock_tree_built 1
tile_read_sdc $::env(FLOW_SDC)

# time the final layout at both corners
set results [report_corners "finish: extracted"]
report_latency finish $reports/final_latency.txt
report_clock_skew -setup -digits 1 > $reports/final_skew.txt
report_clock_skew -hold -digits 1 >> $reports/final_skew.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

# find the slowest clock edge at a register, at SS
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
lappend results [format "register_clock_slew_max_ps %.1f" $clock_slew]

# count cells by kind and flavor
set cells 0
set slvt_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER)} $name]} continue
  incr cells
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set report [open $reports/final.txt w]
puts $report [join $results \n]
puts $report "cells $cells"
puts $report [format "slvt_cells %d (%.1f%%)" $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
close $report
puts [format "finish: %d cells, %.1f%% SLVT, utilization %.1f%%" $cells \
  [expr {100.0 * $slvt_cells / $cells}] [expr {100.0 * $cell_area / $core_area}]]
