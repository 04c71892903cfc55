# Top-level scan: swap flops for scan flops, then stitch 17 chains by location
#
# Chains 0 to 15 each hold two chains of one tile and about a sixteenth of
# the top's clk flops, taken from a strip of the die under that tile's
# column. Half of the strip comes ahead of the tile and half after it, so
# that no path runs straight from a scan port to a tile pin across the die
# within the ports' 420 ps budgets. Chain 16 holds the cfg_clk flops alone.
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

# connect a net to an input, first taking the input off its old net (the tie
# cells that synthesis left on the tiles' scan inputs)
proc scan_connect {block iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [lindex [$old getITerms] 0]
      if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tie_cell [$driver getInst]
        odb::dbNet_destroy $old
        odb::dbInst_destroy $tie_cell
      }
    }
  }
  $iterm connect $net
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
  set tile_chains 4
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
    set strip [lrange $clk_flops [expr {$s * $per_strip}] [expr {($s + 1) * $per_strip - 1}]]
    lappend strips [lmap flop [lsort -integer -index 2 $strip] { lindex $flop 0 }]
  }

  set lengths {}
  set lines {}
  for {set c 0} {$c < $chain_count} {incr c} {
    set scan_in [$block findBTerm "scan_in\[$c\]"]
    set scan_out [$block findBTerm "scan_out\[$c\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: no port scan_in\[$c\] or scan_out\[$c\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$c\]"]
      $scan_in connect $net
    }

    # Split the strip at its middle. The southern half runs north into the
    # tile, and the northern half runs back south to the scan ports.
    if {$c < 16} {
      set tile_index [expr {$c / 2}]
      set column [expr {$tile_index % 4}]
      set strip [lindex $strips [expr {4 * $column + ($tile_index >= 4 ? 2 : 0) + $c % 2}]]
      set half [expr {[llength $strip] / 2}]
      set ahead [lrange $strip 0 [expr {$half - 1}]]
      set after [lreverse [lrange $strip $half end]]
    } else {
      set ahead {}
      set after [lmap flop [lsort -integer -index 1 $cfg_flops] { lindex $flop 0 }]
    }

    # A chain must not end on the first stage of a synchronizer, which would
    # drive scan_out from a flop that can go metastable.
    if {[string match *stage_first* [[lindex $after end] getName]]} {
      set after [concat [lrange $after 0 end-2] [lindex $after end] [lindex $after end-1]]
    }

    foreach inst $ahead {
      [$inst findITerm SI] connect $net
      set net [scan_output_net $block [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # two chains of one tile, behind each other
    set tile_part {}
    if {$c < 16} {
      set tile [$block findInst u_tile_$tile_index]
      if {$tile eq "NULL"} {
        error "scan: no tile u_tile_$tile_index"
      }
      foreach k [list [expr {2 * ($c % 2)}] [expr {2 * ($c % 2) + 1}]] {
        scan_connect $block [$tile findITerm "scan_in\[$k\]"] $net
        set net [scan_output_net $block [$tile findITerm "scan_out\[$k\]"] "u_tile_${tile_index}_scan_out_$k"]
        lappend tile_part "u_tile_$tile_index/$k"
      }
    }

    foreach inst $after {
      [$inst findITerm SI] connect $net
      set net [scan_output_net $block [$inst findITerm QN] "[$inst getName]_scan"]
    }
    set flops [concat $ahead $after]

    # the tie cell that held scan_out low in the RTL loses this load
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
      set tie_cell [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
      odb::dbInst_destroy $tie_cell
    }
    lappend lengths [llength $flops]
    lappend lines "chain $c top_flops_ahead [llength $ahead] tile_chains {$tile_part} top_flops_after [llength $after] last [[lindex $flops end] getName]"
  }
  puts "scan: 17 chains, top flops per chain [join $lengths {, }]"
  set report [open $report_file w]
  puts $report [join $lines \n]
  close $report
}
