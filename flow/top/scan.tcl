# Top-level scan: swap flops for scan flops, then stitch 17 chains by location
#
# The RTL already runs chain k from scan_in[k] through two chains of tile
# k/2 to scan_out[k]. The flow adds about a sixteenth of the top's clk flops
# between the second tile chain and scan_out[k], taken from a strip of the
# die under that tile's column. Chain 16 holds the cfg_clk flops alone.
# ASAP7's SDFH has only QN, so every stage inverts.

# Replace every DFFHQN by the SDFH of the same drive, keeping its name and
# nets, with SE on scan_en. The two have different pins, so swapMaster
# refuses them.
proc top_swap_scan_flops {block} {
  set db [ord::get_db]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} {
    error "scan: no net scan_en"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    if {[string match DFF* $master_name] && ![regexp {^DFFHQNx\d_ASAP7_75t_L$} $master_name]} {
      error "scan: [$inst getName] is a $master_name, which has no scan twin"
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $master_name -> drive]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, SE on scan_en"
  return $swapped
}

# the net on an output, made if it has none
proc scan_output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# the name of the clock at a flop's clock pin, with the SDC read
proc scan_flop_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan: [$inst getName] has [llength $clocks] clocks"
  }
  return [get_name [lindex $clocks 0]]
}

proc top_stitch_chains {block report_file} {
  set chain_count 17

  # sort the flops by clock, with their locations
  set clk_flops {}
  set cfg_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    switch [scan_flop_clock $inst] {
      clk { lappend clk_flops [list $inst $x $y] }
      cfg_clk { lappend cfg_flops [list $inst $x $y] }
      default { error "scan: [$inst getName] is on an unexpected clock" }
    }
  }

  # Cut the clk flops into 16 strips of equal count from west to east. Tile
  # column k (tiles k and k + 4) takes strips 4k to 4k + 3.
  set clk_flops [lsort -integer -index 1 $clk_flops]
  set per_strip [expr {int(ceil([llength $clk_flops] / 16.0))}]
  set strips {}
  for {set s 0} {$s < 16} {incr s} {
    lappend strips [lrange $clk_flops [expr {$s * $per_strip}] [expr {($s + 1) * $per_strip - 1}]]
  }

  set lengths {}
  set lines {}
  for {set c 0} {$c < $chain_count} {incr c} {
    set scan_in [$block findBTerm "scan_in\[$c\]"]
    set scan_out [$block findBTerm "scan_out\[$c\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: no port scan_in\[$c\] or scan_out\[$c\]"
    }

    # Chains 0 to 15 go on from the tile pin that drives scan_out. Their
    # strip runs from the tile's spine edge across the die, so a north tile's
    # strip is walked southwards and a south tile's northwards.
    if {$c < 16} {
      set tile_index [expr {$c / 2}]
      set column [expr {$tile_index % 4}]
      set strip [lindex $strips [expr {4 * $column + ($tile_index >= 4 ? 2 : 0) + $c % 2}]]
      set tile_pin "u_tile_$tile_index/scan_out\[[expr {2 * ($c % 2) + 1}]\]"
      # Timing-driven placement may have buffered the net, so walk back
      # through buffers to the tile pin.
      set net [$scan_out getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      if {$driver eq "NULL" || "[[$driver getInst] getName]/[[$driver getMTerm] getName]" ne $tile_pin} {
        error "scan: scan_out\[$c\] is not driven by $tile_pin"
      }
      set order [expr {$tile_index < 4 ? "-decreasing" : "-increasing"}]
      set flops [lmap flop [lsort -integer $order -index 2 $strip] { lindex $flop 0 }]
      set start $tile_pin
    } else {
      set net [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$c\]"]
        $scan_in connect $net
      }
      set flops [lmap flop [lsort -integer -index 1 $cfg_flops] { lindex $flop 0 }]
      set start "scan_in\[$c\]"
    }

    # A chain must not end on the first stage of a synchronizer, which would
    # drive scan_out from a flop that can go metastable.
    if {[string match *stage_first* [[lindex $flops end] getName]]} {
      set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    }

    # take scan_out off its driver, a tile pin or the RTL's tie cell
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$c == 16 && $old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie_cell [[lindex [$old getITerms] 0] getInst]
      odb::dbNet_destroy $old
      odb::dbInst_destroy $tie_cell
    }

    foreach inst $flops {
      [$inst findITerm SI] connect $net
      set net [scan_output_net $block [$inst findITerm QN] "[$inst getName]_scan"]
    }
    $scan_out connect $net
    lappend lengths [llength $flops]
    lappend lines "chain $c from $start top_flops [llength $flops] last [[lindex $flops end] getName]"
  }
  puts "scan: 17 chains, top flops per chain [join $lengths {, }]"
  set report [open $report_file w]
  puts $report [join $lines \n]
  close $report
}

# the flops that a net reaches through buffers, and whether it reaches the port
proc scan_next {net port_name} {
  set flops {}
  set at_port 0
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port_name} { set at_port 1 }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      }
    }
  }
  return [list $flops $at_port]
}

# Reorder the top's flops of every chain once the tree is built, so that
# each run of neighbours shares a clock net. Neighbours on different
# branches of the tree need hold buffers on their short scan paths. The
# chain keeps its flops, its start and its end.
proc top_reorder_chains {block report_file} {
  set micron [$block getDbUnitsPerMicron]
  set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set core [$block getCoreArea]
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set core_x1 [$core xMax]
  set core_y1 [$core yMax]
  set lines {}
  set total_groups 0
  for {set c 0} {$c < 17} {incr c} {
    set port_name "scan_out\[$c\]"
    if {$c < 16} {
      set tile [$block findInst u_tile_[expr {$c / 2}]]
      set start_net [[$tile findITerm "scan_out\[[expr {2 * ($c % 2) + 1}]\]"] getNet]
      lassign [[$tile findITerm "scan_out\[[expr {2 * ($c % 2) + 1}]\]"] getAvgXY] found x y
    } else {
      set start_net [[$block findBTerm "scan_in\[$c\]"] getNet]
      set box [[$block findBTerm "scan_in\[$c\]"] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    # follow the chain from its start to scan_out
    set chain {}
    set net $start_net
    while 1 {
      lassign [scan_next $net $port_name] next at_port
      if {$at_port && ![llength $next]} break
      if {[llength $next] != 1 || $at_port} {
        error "scan: chain $c branches after [llength $chain] flops"
      }
      set flop [lindex $next 0]
      lappend chain $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan: chain $c ends at [$flop getName] before $port_name"
      }
    }

    # group the flops by the clock net at their pin
    set groups {}
    foreach flop $chain {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }

    # visit the groups nearest first, and each group's flops nearest first
    set order {}
    while {[dict size $groups]} {
      set best_group ""
      set best_distance 1e18
      dict for {clock_net flops} $groups {
        foreach flop $flops {
          lassign [$flop getLocation] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best_group $clock_net
          }
        }
      }
      set left [dict get $groups $best_group]
      dict unset groups $best_group
      while {[llength $left]} {
        set best 0
        set best_distance 1e18
        for {set k 0} {$k < [llength $left]} {incr k} {
          lassign [[lindex $left $k] getLocation] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$distance < $best_distance} {
            set best $k
            set best_distance $distance
          }
        }
        set flop [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $flop
        lassign [$flop getLocation] x y
      }
    }
    if {[string match *stage_first* [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    # rewire the scan inputs and the port in the new order
    set net $start_net
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [scan_output_net $block [$flop findITerm QN] "[$flop getName]_scan"]
    }
    # The port gets a buffer of its own beside its pin, as every other data
    # port has from placement. In R10 scan_out[6] met its last flop's QN
    # straight, since that net also fed a buffer and repair left it alone.
    set port [$block findBTerm $port_name]
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out_port_$c"]
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$c"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
    set box [$port getBBox]
    set bx [expr {max($core_x0, min($core_x1 - [$port_buffer_master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set by [expr {max($core_y0, min($core_y1 - [$port_buffer_master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    set group_count [llength [lsort -unique [lmap flop $order { [[$flop findITerm CLK] getNet] getName }]]]
    incr total_groups $group_count
    lappend lines "chain $c top_flops [llength $order] clock_nets $group_count last [[lindex $order end] getName]"
  }

  # remove the buffers that the old order left without a load
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [$out getSigType] eq "CLOCK"} continue
      set loads 0
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads || [llength [$out getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set again 1
    }
  }
  puts "scan: chains reordered by clock net, $total_groups runs in all, $removed unloaded buffers removed"
  set report [open $report_file w]
  puts $report [join $lines \n]
  close $report
}
