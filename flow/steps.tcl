# Routing and finishing steps of both levels

set ::flow_dir [file dirname [file normalize [info script]]]

# Route globally and stop on any overflow, because the detailed router takes
# hours on a congested block and ends with shorts all the same.
proc route_globally {stage args} {
  global reports
  set messages ""
  set failed [catch {tee -variable messages [list global_route -verbose -congestion_report_file $reports/${stage}_congestion.rpt {*}$args]}]
  set overflow unknown
  regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $messages -> overflow
  puts "route: $stage global routing overflow $overflow"
  if {$failed || $overflow ne "0"} {
    error "route: $stage global routing overflows ($overflow), see $reports/${stage}_congestion.rpt"
  }
  return $overflow
}

# route in detail and return the router's violations
proc route_in_detail {stage args} {
  global reports
  set start [clock seconds]
  detailed_route -output_drc $reports/${stage}_drc.rpt {*}$args -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "$stage: detailed routing took [expr {[clock seconds] - $start}] s, $violations violations"
  return $violations
}

proc count_hold_buffers {block} {
  set hold_buffers 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { incr hold_buffers }
  }
  return $hold_buffers
}

# Fill the rows with plain filler of every flavor, no decap, and connect
# every new cell to the supplies.
proc fill_and_connect {block} {
  set fillers {}
  foreach flavor {L SL R} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  filler_placement $fillers
  check_placement -verbose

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
}

# stop unless a buffer or an inverter drives every output port
proc check_port_buffers {block} {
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
}

# Write the database and the DEF before extraction, which drops the router's
# patches from the block.
proc write_final {} {
  global build
  write_db $build/final.odb
  write_def $build/final.def
  set physical_only [lmap name {TAPCELL FILLER FILLERxp5} { list ${name}_ASAP7_75t_L ${name}_ASAP7_75t_SL ${name}_ASAP7_75t_R }]
  write_verilog -remove_cells [concat {*}$physical_only] $build/final.v
  puts "finish: wrote final.odb, final.def and final.v"
}

# Stream the GDS with a run-time copy of the platform's KLayout technology,
# whose LEF paths count from the folder of the DEF.
proc stream_gds {design extra_lefs extra_gds} {
  global build platform
  set stream $build/stream
  file mkdir $stream
  set def_folder [file normalize $build]
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavor {L SL R} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  lappend lefs {*}$extra_lefs
  exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt --output $stream/$design.lyt \
    --lef-files {*}$lefs --reference-dir $def_folder
  set gds_files [lmap flavor {L SL R} { file normalize $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
  lappend gds_files {*}$extra_gds
  set start [clock seconds]
  exec klayout -zz -rd design_name=$design -rd in_def=$def_folder/final.def \
    -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$def_folder/final.gds \
    -rd tech_file=$stream/$design.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $stream/stream.log
  exec klayout -zz -rd gds=$def_folder/final.gds -r $::flow_dir/gds_rewrite.py >>& $stream/stream.log
  puts "finish: streamed final.gds in [expr {[clock seconds] - $start}] s"
}

# Write a SPEF with an empty date in its header, so that two builds of one
# commit give equal files.
proc write_spef_undated {file} {
  write_spef $file
  exec sed -i {1,10s/^\*DATE ".*"$/*DATE ""/} $file
}

# Extract with the platform's rules. ASAP7 has one set, so the same SPEF is
# read at both corners, once for each.
proc extract_final {} {
  global build platform
  set start [clock seconds]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef_undated $build/final.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build/final.spef
  }
  puts "finish: extracted in [expr {[clock seconds] - $start}] s"
}
