# Top-level clock tree and timing repair

source [file dirname [info script]]/corners.tcl
read_db $build/place.odb
source $platform/setRC.tcl
top_dont_use
source [file dirname [info script]]/route_layers.tcl
top_read_sdc $::env(TOP_SDC)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

# Estimate the tree's wires with M5, since the platform's clock wire is set
# at 51 ohm/um and the tree is routed on M4 to M7 (M5 has 19 ohm/um).
set_wire_rc -clock -layer M5

# Take the SRAM and tile clock pins off the clock net. The tree builder
# would put them on one macro tree with the clock gates and clock them far
# from the top registers. They are hung on the register tree once it is
# built, each on a tap chosen for its planned arrival.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk"} {
    error "cts: [$inst getName]/clk is not on clk"
  }
  $iterm disconnect
  lappend macro_clock_pins $iterm
}
puts "cts: [llength $macro_clock_pins] SRAM and tile clock pins taken off clk"

# List the register tree's nets with the SS arrival at their driver and its
# place. Nets below a clock gate, the SRAM branches, the trunk and the
# tiles' and gates' chains are left out, so that a tap is never gated and the H and
# the tiles keep their arrivals.
proc register_taps {block micron} {
  sta::worst_slack_cmd max
  set taps {}
  set pending [list [$block findNet clk]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set out_net [$output getNet]
      if {$out_net eq "NULL" || [regexp {^clk_sram_} [$out_net getName]]} continue
      lappend pending $out_net
      if {[regexp {^clk_(h|tile|gate|delay_tile|delay_gate|delay_sram)_} [$out_net getName]]} continue
      set arrival [clock_arrival [get_pins [$inst getName]/Y] ss]
      if {$arrival eq ""} continue
      lassign [$output getAvgXY] found x y
      dict set taps [$out_net getName] [list $arrival [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
  }
  return $taps
}

# Pick the tap within the radius whose arrival, plus the branch wire, is
# nearest the wanted one. The wire is taken as 0.1 ps/um plus 0.002 ps/um2,
# a fit of M5 behind a BUFx8 at SS.
proc branch_delay {distance} {
  return [expr {0.1 * $distance + 0.002 * $distance * $distance}]
}

proc nearest_tap {taps x y wanted radius} {
  set best ""
  set best_cost 1e9
  dict for {name tap} $taps {
    lassign $tap arrival tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $radius} continue
    set cost [expr {abs($arrival + [branch_delay $distance] - $wanted)}]
    if {$cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "cts: no tap within $radius um of $x $y"
  }
  return $best
}

proc pin_location {iterm micron} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# Move each hung pin (or its buffer) to another tap where the pin lands
# more than 6 ps from its target, shifting the wanted arrival by the error.
# With follow, the buffer moves to the driver of its new tap. Return the
# number of moves.
proc refine_taps {block micron taps hangers radius {follow 0}} {
  sta::worst_slack_cmd max
  set moved 0
  foreach {pin_name input_name target} $hangers {
    set error [expr {[clock_arrival [get_pins $pin_name] ss] - $target}]
    if {abs($error) <= 6.0} continue
    lassign [split $input_name /] inst_name term_name
    set inst [$block findInst $inst_name]
    set input [$inst findITerm $term_name]
    set tap [[$input getNet] getName]
    lassign [split $pin_name /] sink_name sink_term
    lassign [pin_location [[$block findInst $sink_name] findITerm $sink_term] $micron] x y
    lassign [dict get $taps $tap] arrival tap_x tap_y
    set old_cost [expr {$arrival + [branch_delay [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]}]
    set new_tap [nearest_tap $taps $x $y [expr {$old_cost - $error}] $radius]
    lassign [dict get $taps $new_tap] new_arrival new_x new_y
    set expected [expr {$error + $new_arrival + [branch_delay [expr {abs($new_x - $x) + abs($new_y - $y)}]] - $old_cost}]
    if {$new_tap eq $tap || abs($expected) > abs($error) - 2.0} continue
    $input disconnect
    $input connect [$block findNet $new_tap]
    if {$follow} {
      $inst setLocation [expr {round($new_x * $micron)}] [expr {round(($new_y + 1.0) * $micron)}]
    }
    incr moved
  }
  detailed_placement
  estimate_parasitics -placement
  return $moved
}

# the point at a fraction of a path of corner points
proc path_point {points fraction} {
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set left [expr {$fraction * $length}]
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$left <= $step || $i + 5 >= [llength $points]} {
      set t [expr {$step > 0 ? min(1.0, $left / $step) : 0.0}]
      return [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
    }
    set left [expr {$left - $step}]
  }
}

# The H-tree. Its centre lies on the spine between tile columns 1 and 2,
# below the clk pin, and its eight leaves lie in the strips between the
# spine and the tiles, each beside a tile's clock pin, at equal wire length
# from the centre. The trunk buffers are placed here and fixed, and the
# tree builder works only below the leaves.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set port_net [$block findNet clk]
set port_box [[lindex [$port_net getBTerms] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $micron}]
set spine_bottom 1e9
set spine_top 0
set tile_pins {}
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set spine_bottom [expr {min($spine_bottom, [$box yMin] / double($micron))}]
    set spine_top [expr {max($spine_top, [$box yMax] / double($micron))}]
  } else {
    dict set tile_pins [$inst getName] [pin_location $iterm $micron]
    set west_edge [expr {min([info exists west_edge] ? $west_edge : 1e9, [$box xMin] / double($micron))}]
    set east_edge [expr {max([info exists east_edge] ? $east_edge : 0, [$box xMax] / double($micron))}]
  }
}
set north_strip 0
set south_strip 1e9
dict for {name location} $tile_pins {
  set y [lindex $location 1]
  if {$y > $spine_top} {
    set north_strip [expr {($spine_top + $y) / 2.0}]
  } else {
    set south_strip [expr {($spine_bottom + $y) / 2.0}]
  }
}
set columns [lsort -real -unique [lmap {name location} $tile_pins { lindex $location 0 }]]
if {[llength $columns] != 4} {
  error "cts: tile clock pins lie in [llength $columns] columns, not 4"
}
set centre_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2.0}]
set centre_y [expr {($spine_bottom + $spine_top) / 2.0}]
set west_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2.0}]
set east_x [expr {([lindex $columns 2] + [lindex $columns 3]) / 2.0}]
puts [format "cts: H-tree centre (%.1f, %.1f), strips at y %.1f and %.1f" $centre_x $centre_y $south_strip $north_strip]

# Give every other sink of clk to the leaf of its half and column. Each leaf
# reaches its registers through a chain of delay buffers, so that they see
# the clock when the tile's registers do, the tile's own insertion after its
# pin. The chain runs from the leaf to the sinks' centre.
set tile_delay [tile_insertion $::env(TOP_TILE_LIB)]
set delay_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set region_sinks {}
foreach iterm [$port_net getITerms] {
  lassign [pin_location $iterm $micron] x y
  set half [expr {$y > $centre_y ? "n" : "s"}]
  set best 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $best])} {
      set best $column
    }
  }
  # The end zones beyond the tiles get regions of their own, since their
  # registers lie far from the column's.
  set zone [expr {$x < $west_edge || $x > $east_edge ? "x" : ""}]
  dict lappend region_sinks $half$best$zone $iterm
}

# Place a clock buffer driven by a net, and return the net that it drives.
proc clock_buffer {block micron master name x y input} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# Run a straight trunk segment to a node buffer, with repeaters at most
# 60 um apart, and return the node's net.
set trunk_nets {}
proc trunk_segment {block micron master name input x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / 60.0)))}]
  set net $input
  for {set k 1} {$k <= $stages} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / double($stages)}]
    set y [expr {$y0 + ($y1 - $y0) * $k / double($stages)}]
    set buffer_name [expr {$k == $stages ? $name : "${name}_$k"}]
    set net [clock_buffer $block $micron $master $buffer_name $x $y $net]
    lappend ::trunk_nets $net
  }
  return $net
}

set root [trunk_segment $block $micron $trunk_master clk_h_root $port_net $port_x $port_y $centre_x [expr {$port_y - 2.0}]]
set centre [trunk_segment $block $micron $trunk_master clk_h_centre $root $centre_x [expr {$port_y - 2.0}] $centre_x $centre_y]
set leaves {}
foreach {half strip_y} [list n $north_strip s $south_strip] {
  set half_net [trunk_segment $block $micron $trunk_master clk_h_$half $centre $centre_x $centre_y $centre_x $strip_y]
  foreach {side side_x first} [list w $west_x 0 e $east_x 2] {
    set side_net [trunk_segment $block $micron $trunk_master clk_h_$half$side $half_net $centre_x $strip_y $side_x $strip_y]
    foreach column [list $first [expr {$first + 1}]] {
      set leaf_x [lindex $columns $column]
      set leaf [trunk_segment $block $micron $trunk_master clk_h_$half$column $side_net $side_x $strip_y $leaf_x $strip_y]
      dict set leaves $half$column [list $leaf $leaf_x $strip_y]
    }
  }
}
puts "cts: H-tree of [llength $trunk_nets] buffers, [dict size $leaves] leaves"

proc build_delay_chain {block micron master region leaf count x1 y1 final_net} {
  lassign $leaf net x0 y0
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $k / double($count)}]
    if {$k < $count} {
      set net [clock_buffer $block $micron $master clk_delay_${region}_$k $x $y $net]
    } else {
      set buffer [odb::dbInst_create $block $master clk_delay_${region}_$k]
      $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $final_net
    }
  }
}

proc destroy_delay_chain {block region count} {
  for {set k 1} {$k <= $count} {incr k} {
    set buffer [$block findInst clk_delay_${region}_$k]
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$k < $count} {
      odb::dbNet_destroy $net
    }
  }
}

# Drive each tile's clock pin from its leaf through a fixed chain of three
# delay buffers. The regions' chains are then long enough to give the clock
# gates and SRAMs early taps.
set tile_chain 3
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "dre_tile"} continue
  lassign [pin_location $iterm $micron] x y
  set half [expr {$y > $centre_y ? "n" : "s"}]
  set region $half[lsearch -real $columns $x]
  set net [odb::dbNet_create $block clk_tile_$region]
  $net setSigType CLOCK
  $iterm connect $net
  set end_y [expr {$y + ($half eq "n" ? -1.0 : 1.0)}]
  build_delay_chain $block $micron $delay_master tile_$region [dict get $leaves $region] $tile_chain $x $end_y $net
}

set delay_counts {}
set region_nets {}
set region_ends {}
dict for {region sinks} $region_sinks {
  set xs [lmap iterm $sinks { lindex [pin_location $iterm $micron] 0 }]
  set ys [lmap iterm $sinks { lindex [pin_location $iterm $micron] 1 }]
  set end [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set net [odb::dbNet_create $block clk_region_$region]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  set count 6
  build_delay_chain $block $micron $delay_master $region [dict get $leaves [string range $region 0 1]] $count {*}$end $net
  dict set delay_counts $region $count
  dict set region_nets $region $net
  dict set region_ends $region $end
  puts [format "cts: region %s has %d sinks around (%.1f, %.1f)" $region [llength $sinks] {*}$end]
}

# legalize the trunk and fix it in place
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_h_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Give the trunk twice the spacing. Twice the width too left M4 shapes that
# broke the layer's rectangles-only rule where the wide wire met a via, and
# the router could not clear them.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Build the trees below the regions and the clock gates, and cfg_clk's.
set tree_nets [concat [lmap net [dict values $region_nets] { $net getName }] cfg_clk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set start [clock seconds]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L
puts "cts: [llength $tree_nets] trees built in [expr {[clock seconds] - $start}] s"

# Move each leaf buffer of those trees whose farthest register lies over
# 20 um away to the centre of its registers' box. The builder puts the
# leaves of a small tree, such as one below a collector clock gate, on the
# branch points of its H pattern, which can lie at one end of the
# registers: one such leaf drove registers up to 30 um to one side and gave
# 59.8 ps of clock slew at TT against the limit of 60. From the centre of
# the box the farthest register is about half as far. The delay chains
# below are corrected after the move.
proc centre_leaves {block micron limit} {
  set moved 0
  set worst_before 0.0
  set worst_after 0.0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      set master [$sink getMaster]

      # the builder's dummy loads, whose outputs drive nothing, go along
      set sink_output [$sink findITerm Y]
      if {$sink_output ne "NULL" && [$sink_output getNet] eq "NULL"} {
        lappend dummies $sink
        continue
      }
      if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] \
          || [[$iterm getMTerm] getName] ne "CLK"} {
        set leaf 0
        break
      }
      lassign [pin_location $iterm $micron] x y
      lappend xs $x
      lappend ys $y
    }
    if {!$leaf || [llength $xs] < 2} continue
    lassign [pin_location $output $micron] driver_x driver_y
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set centre_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
    set before [expr {max(abs([lindex $xs 0] - $driver_x), abs([lindex $xs end] - $driver_x)) \
                    + max(abs([lindex $ys 0] - $driver_y), abs([lindex $ys end] - $driver_y))}]
    set after [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 2.0}]
    if {$before <= $limit || $before - $after < 5.0} continue
    foreach cell [concat [list $inst] $dummies] {
      set box [$cell getBBox]
      $cell setLocation [expr {round($centre_x * $micron - [$box getDX] / 2.0)}] [expr {round($centre_y * $micron - [$box getDY] / 2.0)}]
    }
    puts [format "cts: leaf %s moved to (%.1f, %.1f), farthest register %.1f um away before, %.1f um after" \
      [$inst getName] $centre_x $centre_y $before $after]
    set worst_before [expr {max($worst_before, $before)}]
    set worst_after [expr {max($worst_after, $after)}]
    incr moved
  }
  puts [format "cts: %d leaf buffers moved to the centre of their registers, farthest register %.1f um away before, %.1f um after" \
    $moved $worst_before $worst_after]
  return $moved
}
centre_leaves $block $micron 20.0

# legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Read the SDC again with the tree in place, so that the port budgets count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
top_read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Match each region's registers to the tiles'. The tiles' registers see the
# clock the tile's own insertion after their pins, so each delay chain is
# made longer or shorter by the error, a stage at a time.
proc region_mean {region_net} {
  sta::worst_slack_cmd max
  set times {}
  set pending [list $region_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net ne "NULL"} { lappend pending $out_net }
      } elseif {[string match SDFH* $master]} {
        set time [clock_arrival [get_pins [$inst getName]/CLK] ss]
        if {$time ne ""} { lappend times $time }
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# the mean arrival at the tiles' registers
proc tile_register_mean {macro_clock_pins tile_delay} {
  sta::worst_slack_cmd max
  set times {}
  foreach iterm $macro_clock_pins {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "dre_tile"} {
      lappend times [expr {[clock_arrival [get_pins [$inst getName]/clk] ss] + $tile_delay}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set stage_delay 26.0
proc refine_regions {} {
  global block micron delay_master leaves region_nets region_ends delay_counts macro_clock_pins tile_delay stage_delay
  for {set pass 1} {$pass <= 4} {incr pass} {
    set rebuilt 0
    set target [tile_register_mean $macro_clock_pins $tile_delay]
    dict for {region net} $region_nets {
      set error [expr {$target - [region_mean $net]}]
      set count [dict get $delay_counts $region]
      set new_count [expr {max(1, $count + round($error / $stage_delay))}]
      puts [format "cts: pass %d region %s registers %.1f ps off the tiles' %.1f ps, chain %d -> %d" \
        $pass $region [expr {-$error}] $target $count $new_count]
      if {$new_count == $count} continue
      lassign [dict get $region_ends $region] end_x end_y
      destroy_delay_chain $block $region $count
      build_delay_chain $block $micron $delay_master $region [dict get $leaves [string range $region 0 1]] $new_count $end_x $end_y $net
      dict set delay_counts $region $new_count
      incr rebuilt
    }
    if {!$rebuilt} break
    detailed_placement
    estimate_parasitics -placement
  }
}
refine_regions

# Give every clock gate a delay chain of its own from the leaf of its
# region. A gate's registers must see the clock with the ungated registers,
# so its chain is as long as the ungated mean leaves room for after the
# gate's own delay and the tree below it. The chains are corrected from the
# measured mean of each gate's registers.
proc gate_means {block} {
  sta::worst_slack_cmd max
  set gated {}
  set ungated {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set time [clock_arrival [get_pins [$inst getName]/CLK] ss]
    if {$time eq ""} continue

    # walk up the buffers to a clock gate or the root
    set driver [[$clock_pin getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict lappend gated [[$driver getInst] getName] $time
    } else {
      lappend ungated $time
    }
  }
  set means [dict create {} [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]]
  dict for {gate times} $gated {
    dict set means $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

set gate_stage 26.0
set means [gate_means $block]
set ungated_mean [dict get $means {}]
puts [format "cts: ungated registers at %.1f ps mean (SS)" $ungated_mean]
set gate_chains {}
set gate_index 0
dict for {gate_name gated_mean} $means {
  if {$gate_name eq ""} continue
  set clock_pin [[$block findInst $gate_name] findITerm CLK]
  lassign [pin_location $clock_pin $micron] x y
  set half [expr {$y > $centre_y ? "n" : "s"}]
  set best 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $best])} {
      set best $column
    }
  }
  set leaf [dict get $leaves $half$best]
  set leaf_time [clock_arrival [get_pins clk_h_$half$best/Y] ss]
  set target [expr {$ungated_mean - ($gated_mean - [clock_arrival [get_pins $gate_name/CLK] ss])}]
  set count [expr {max(1, round(($target - $leaf_time) / $gate_stage))}]
  set net [odb::dbNet_create $block clk_gate_$gate_index]
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  build_delay_chain $block $micron $delay_master gate_$gate_index $leaf $count $x [expr {$y + 1.0}] $net
  dict set gate_chains $gate_name [list $gate_index $leaf $count $x [expr {$y + 1.0}] $net]
  incr gate_index
}
detailed_placement
estimate_parasitics -placement
proc refine_gates {} {
  global block micron delay_master gate_chains gate_stage
  for {set pass 1} {$pass <= 4} {incr pass} {
    set means [gate_means $block]
    set ungated_mean [dict get $means {}]
    set rebuilt 0
    set errors {}
    dict for {gate_name chain} $gate_chains {
      lassign $chain index leaf count x y net
      set error [expr {[dict get $means $gate_name] - $ungated_mean}]
      lappend errors $error
      set new_count [expr {max(1, $count - round($error / $gate_stage))}]
      if {$new_count == $count} continue
      destroy_delay_chain $block gate_$index $count
      build_delay_chain $block $micron $delay_master gate_$index $leaf $new_count $x $y $net
      dict set gate_chains $gate_name [list $index $leaf $new_count $x $y $net]
      incr rebuilt
    }
    set errors [lsort -real $errors]
    puts [format "cts: pass %d gated registers off the ungated mean %.1f ps by %.1f to %.1f ps, %d chains rebuilt" \
      $pass $ungated_mean [lindex $errors 0] [lindex $errors end] $rebuilt]
    if {!$rebuilt} break
    detailed_placement
    estimate_parasitics -placement
  }
}
refine_gates

# Hang each SRAM on a delay chain of its own from the leaf of its half and
# column, as the clock gates are, with the chain's last buffer beside its
# clock pin. The pin must see the clock 60 ps ahead of the registers that
# drive its inputs through the bank's logic, which gives every SRAM input
# its 50 ps of hold from the register-to-SRAM cycle in place of hold
# buffers. Taps on the register tree near the pins missed that aim by up to
# 58 ps (an early tap was the only one within reach of u_sram_13), and a
# target from the registers found through buffers alone fell back on the
# mean of all registers, up to 22 ps off the registers in front. The
# chains are corrected from the measured arrivals, a stage at a time.
set sram_lead 60.0
proc sram_target {name sram_lead} {
  sta::worst_slack_cmd max
  set inputs [lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    set pin
  }]
  set times {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if {![regexp {/CLK$} [get_full_name $pin]]} continue
    set time [clock_arrival $pin ss]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} {
    error "cts: no clocked register drives the inputs of $name"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $sram_lead}]
}

set sram_chains {}
sta::worst_slack_cmd max
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set index sram_[regsub {^u_sram_(\d+)\..*} $name {\1}]
  set target [sram_target $name $sram_lead]

  # the chain ends 2 um off the macro edge that holds the pin
  lassign [pin_location $iterm $micron] x y
  set box [$inst getBBox]
  set edges [list [expr {$x - [$box xMin] / $micron}] -2 0 [expr {[$box xMax] / $micron - $x}] 2 0 \
                  [expr {$y - [$box yMin] / $micron}] 0 -2 [expr {[$box yMax] / $micron - $y}] 0 2]
  set nearest [lrange [lsort -real -index 0 -stride 3 $edges] 0 2]
  set end_x [expr {$x + [lindex $nearest 1]}]
  set end_y [expr {$y + [lindex $nearest 2]}]
  set half [expr {$y > $centre_y ? "n" : "s"}]
  set best 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $best])} {
      set best $column
    }
  }
  set leaf [dict get $leaves $half$best]
  set leaf_time [clock_arrival [get_pins clk_h_$half$best/Y] ss]
  set count [expr {max(1, round(($target - $leaf_time) / $gate_stage))}]
  set net [odb::dbNet_create $block clk_$index]
  $net setSigType CLOCK
  $iterm connect $net
  build_delay_chain $block $micron $delay_master $index $leaf $count $end_x $end_y $net
  dict set sram_chains $name [list $index $leaf $count $end_x $end_y $net]
}
detailed_placement
estimate_parasitics -placement
proc refine_srams {} {
  global block micron delay_master sram_chains gate_stage sram_lead
  for {set pass 1} {$pass <= 4} {incr pass} {
    sta::worst_slack_cmd max
    set rebuilt 0
    set errors {}
    dict for {name chain} $sram_chains {
      lassign $chain index leaf count x y net
      set target [sram_target $name $sram_lead]
      set arrival [clock_arrival [get_pins $name/clk] ss]
      if {$arrival eq ""} {
        error "cts: no clk arrival at $name/clk"
      }
      set error [expr {$arrival - $target}]
      lappend errors $error
      set new_count [expr {max(1, $count - round($error / $gate_stage))}]
      if {$new_count == $count} continue
      destroy_delay_chain $block $index $count
      build_delay_chain $block $micron $delay_master $index $leaf $new_count $x $y $net
      dict set sram_chains $name [list $index $leaf $new_count $x $y $net]
      incr rebuilt
    }
    set errors [lsort -real $errors]
    puts [format "cts: pass %d SRAM clock pins off their targets by %.1f to %.1f ps, %d chains rebuilt" \
      $pass [lindex $errors 0] [lindex $errors end] $rebuilt]
    if {!$rebuilt} break
    detailed_placement
    estimate_parasitics -placement
  }
}
refine_srams

# The gate and SRAM chains load the leaves, which moves the regions and
# the tiles behind them, so all are matched once more.
refine_regions
refine_gates
refine_srams

set register_mean [mean_clock_arrival clk ss]
puts [format "cts: top registers at %.1f ps mean (SS), tile insertion %.1f ps" $register_mean $tile_delay]
set tile_hangers {}
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "dre_tile"} {
    lappend tile_hangers [$inst getName]/clk [$inst getName]/clk [expr {$register_mean - $tile_delay}]
  }
}
sta::worst_slack_cmd max
foreach {pin_name input_name target} $tile_hangers {
  puts [format "cts: %s at %.1f ps, target %.1f ps" $pin_name [clock_arrival [get_pins $pin_name] ss] $target]
}
dict for {name chain} $sram_chains {
  puts [format "cts: %s/clk at %.1f ps, target %.1f ps, chain of %d" $name \
    [clock_arrival [get_pins $name/clk] ss] [sram_target $name $sram_lead] [lindex $chain 2]]
}

# Move the registers on port paths to taps near the mean arrival, since the
# port budgets count from that mean and sign-off wants them close to it.
# Registers behind a clock gate stay where they are.
proc ungated {block inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} { return 0 }
    if {![string match BUF* [$master getName]]} break
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return 1
}

set functional_inputs [get_ports {in_* out_ready}]
set functional_outputs [get_ports {in_ready out_valid out_first out_last out_data* out_tile*}]
set port_registers {}
set port_pins {}
foreach path [find_timing_paths -from $functional_inputs -group_path_count 5000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to $functional_outputs -group_path_count 5000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path startpoint]
}
foreach pin $port_pins {
  set cell [get_cells -of_objects $pin]
  if {$cell eq ""} continue
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
  dict set port_registers [$inst getName] $inst
}
sta::worst_slack_cmd max
set register_mean [mean_clock_arrival clk ss]
set taps [register_taps $block $micron]
set port_hangers {}
set gated_ports 0
dict for {name inst} $port_registers {
  if {![ungated $block $inst]} {
    incr gated_ports
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {abs([clock_arrival [get_pins $name/CLK] ss] - $register_mean) <= 20.0} continue
  set tap [nearest_tap $taps {*}[pin_location $clock_pin $micron] $register_mean 60]
  if {$tap ne [[$clock_pin getNet] getName]} {
    $clock_pin disconnect
    $clock_pin connect [$block findNet $tap]
  }
  lappend port_hangers $name/CLK $name/CLK $register_mean
}
detailed_placement
estimate_parasitics -placement
for {set pass 1} {$pass <= 2} {incr pass} {
  puts "cts: pass $pass moved [refine_taps $block $micron $taps $port_hangers 60] port registers"
}
sta::worst_slack_cmd max
set errors {}
foreach {pin_name input_name target} $port_hangers {
  set arrival [clock_arrival [get_pins $pin_name] ss]
  if {$arrival eq ""} {
    error "cts: no clk arrival at $pin_name"
  }
  lappend errors [expr {$arrival - $target}]
}
set errors [lsort -real [concat 0.0 $errors]]
puts [format "cts: %d port registers moved, off the mean by %.1f to %.1f ps, %d behind clock gates left" \
  [expr {[llength $port_hangers] / 3}] [lindex $errors 0] [lindex $errors end] $gated_ports]

# Buffer the clock nets that the moves above overloaded, and take the port
# budgets from the final mean arrival.
repair_clock_nets
detailed_placement
top_read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# record the arrivals from the tree
set tile_delays [dict create ss [tile_insertion $::env(TOP_TILE_LIB)] ff [tile_insertion $::env(TOP_TILE_FAST_LIB)]]
report_arrivals cts $reports/cts_arrivals_tree.txt $tile_delays
report_corners "cts: before repair"
puts "cts: tree stage took [expr {[clock seconds] - $stage_start}] s"

# Save the tree. Repair runs in a session of its own, because repair_design
# crashed on the timing graph left by the chains rebuilt above.
write_db $build/cts_tree.odb
