# Top-level fill, final database and streams

source [file dirname [info script]]/corners.tcl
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

# fill the rows with plain filler of every flavor in the top, no decap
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

# Write the database and the DEF before extraction, which drops the router's
# patches from the block.
write_db $build/final.odb
write_def $build/final.def
set physical_only [lmap name {TAPCELL FILLER FILLERxp5} { list ${name}_ASAP7_75t_L ${name}_ASAP7_75t_SL ${name}_ASAP7_75t_R }]
write_verilog -remove_cells [concat {*}$physical_only] $build/final.v
puts "finish: wrote final.odb, final.def and final.v"

# Stream the GDS with a run-time copy of the platform's KLayout technology,
# whose LEF paths count from the folder of the DEF. The tile comes from its
# own GDS. The platform ships no layout of fakeram_256x128, so the SRAMs stay
# empty cells, as the platform's own flow allows.
set tile_gds [file normalize $::env(TOP_TILE_GDS)]
if {[file exists $tile_gds]} {
  set stream $build/stream
  file mkdir $stream
  set def_folder [file normalize $build]
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavor {L SL R} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  lappend lefs $platform/lef/fakeram_256x128.lef [file normalize $::env(TOP_TILE_LEF)]
  exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt --output $stream/dre.lyt \
    --lef-files {*}$lefs --reference-dir $def_folder
  set gds_files [lmap flavor {L SL R} { file normalize $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
  lappend gds_files $tile_gds
  set start [clock seconds]
  set ::env(GDS_ALLOW_EMPTY) {fakeram_256x128}
  exec klayout -zz -rd design_name=dre -rd in_def=$def_folder/final.def \
    -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$def_folder/final.gds \
    -rd tech_file=$stream/dre.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $stream/stream.log
  puts "finish: streamed final.gds in [expr {[clock seconds] - $start}] s"
  lappend results "gds final.gds"
} else {
  puts "finish: no tile layout at $tile_gds, final.gds is not written"
  lappend results "gds none (no tile layout at $::env(TOP_TILE_GDS))"
}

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
