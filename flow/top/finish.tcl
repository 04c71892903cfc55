# Top-level fill, final database and streams

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../steps.tcl
read_db $build/eco.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]
set results {}

# Rename the nets whose names a Verilog netlist would confuse: the clock
# tree's nets that carry the name of the buffer driving them, which a reader
# refuses, and the tiles' scan nets that kept the name of the scan_out port
# that the stitching moved away from them, which a reader would join to the
# port.
set taken [dict create]
foreach inst [$block getInsts] {
  dict set taken [$inst getName] 1
}
foreach port [$block getBTerms] {
  dict set taken [$port getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $taken $name]} continue
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] eq $net} continue
  $net rename "${name}_net"
  incr renamed
}
puts "finish: $renamed nets renamed apart from a cell or port of the same name"

# apply the flavor swaps of the hold swap step, on the second pass
set swapped 0
if {[file exists $build/hold_swaps.txt]} {
  set swap_list [open $build/hold_swaps.txt]
  while {[gets $swap_list line] >= 0} {
    lassign $line name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    incr swapped
  }
  close $swap_list
}
lappend results "hold_swaps $swapped"
puts "finish: $swapped cells swapped to RVT for hold"

# fill, connect the supplies and check the port buffers
fill_and_connect $block
check_port_buffers $block

# write the final views
write_final

# Stream the GDS with the tile's own layout. The platform ships no layout
# of fakeram_256x128, so the SRAMs stay empty cells, as the platform's own
# flow allows.
set tile_gds [file normalize $::env(TOP_TILE_GDS)]
if {[file exists $tile_gds]} {
  set ::env(GDS_ALLOW_EMPTY) {fakeram_256x128}
  stream_gds dre [list $platform/lef/fakeram_256x128.lef [file normalize $::env(TOP_TILE_LEF)]] [list $tile_gds]
  lappend results "gds final.gds"
} else {
  puts "finish: no tile layout at $tile_gds, final.gds is not written"
  lappend results "gds none (no tile layout at $::env(TOP_TILE_GDS))"
}

# extract at both corners
extract_final

# Read the SDC on the extracted wires, so that the port budgets count from
# the mean clock arrival as sign-off measures it.
set ::clock_tree_built 1
top_read_sdc $::env(TOP_SDC)

# time the final layout at both corners
set tile_delays [dict create ss [tile_insertion $::env(TOP_TILE_LIB)] ff [tile_insertion $::env(TOP_TILE_FAST_LIB)]]
lappend results {*}[report_corners "finish: extracted"]
lappend results {*}[report_arrivals finish $reports/final_arrivals.txt $tile_delays]
report_clock_skew -setup -digits 1 > $reports/final_skew.txt
report_clock_skew -hold -digits 1 >> $reports/final_skew.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

# count cells without taps and fill
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
lappend results "placed_cells $cells" [format "cell_area_um2 %.1f" $cell_area] \
  "run_time_s [expr {[clock seconds] - $stage_start}]"

set report [open $reports/final.txt w]
puts $report [join $results \n]
close $report
puts "finish: [join $results {, }]"
