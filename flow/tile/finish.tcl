# Tile fill, final database and streams
source $::env(FLOW_DIR)/corners.tcl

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

# fill the rows with plain filler of every flavor in the tile, no decap
set fillers {}
foreach flavor {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose

# connect every new cell to the supplies and count what stays loose
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { incr loose }
  }
}
if {$loose} {
  error "finish: $loose supply pins are on no net"
}

# check that a buffer or an inverter drives every output port
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {![regexp {^(BUF|INV)} $driver]} {
    lappend unbuffered [$bterm getName]
  }
}
if {[llength $unbuffered]} {
  error "finish: no buffer drives the output ports $unbuffered"
}

# Write the database and the DEF before extraction, which drops the router's
# patches from the block.
write_db $build/final.odb
write_def $build/final.def
set physical_only [lmap name {TAPCELL FILLER FILLERxp5} { list ${name}_ASAP7_75t_L ${name}_ASAP7_75t_SL ${name}_ASAP7_75t_R }]
write_verilog -remove_cells [concat {*}$physical_only] $build/final.v
puts "finish: wrote final.odb, final.def and final.v"

# Stream the GDS with a run-time copy of the platform's KLayout technology,
# whose LEF paths count from the folder of the DEF.
set stream $build/stream
file mkdir $stream
set def_folder [file normalize $build]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {L SL R} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $stream/dre_tile.lyt \
  --lef-files {*}$lefs --reference-dir $def_folder
set cell_gds [lmap flavor {L SL R} { file normalize $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
set start [clock seconds]
exec klayout -zz -rd design_name=dre_tile -rd in_def=$def_folder/final.def \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$def_folder/final.gds \
  -rd tech_file=$stream/dre_tile.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $stream/stream.log
puts "finish: streamed final.gds in [expr {[clock seconds] - $start}] s"

# draw the routed tile
exec klayout -zz -rd gds=$def_folder/final.gds -rd layers=$platform/KLayout/asap7.lyp \
  -rd png=$reports/final.png -r $::env(FLOW_DIR)/layout_picture.py

# Extract with the platform's rules. ASAP7 has one set, so the same SPEF is
# read at both corners, once for each.
set start [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}
puts "finish: extracted in [expr {[clock seconds] - $start}] s"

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
