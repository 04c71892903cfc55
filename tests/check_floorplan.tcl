# Floorplan and scan targets
#
# Usage: openroad -exit -no_splash tests/check_floorplan.tcl
#   env LEVEL   dre_tile or dre
#   env ODB     placed database to read
#   env DAMAGE  optional: a damage to apply first (pin, fence, orient, chain),
#               to show that the check fails on a bad input

set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc result {ok text} {
  global failures
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr failures
  }
}

proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return {}
  }
  set box [[lindex $pins 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# standard-cell area over the core, taps included
proc utilization {block} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      set core_area [expr {$core_area - double([$master getWidth]) * [$master getHeight]}]
      continue
    }
    if {[string match FILLER* [$master getName]]} continue
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$cells / $core_area}]
}

# follow a scan net through buffers to the next scan input or port
proc next_in_chain {net} {
  set hops 0
  while {$hops < 16} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set forward {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $cell] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} $cell]} {
        lappend forward $inst
      }
    }
    if {[llength $forward] != 1} {
      return {}
    }
    set net {}
    foreach iterm [[lindex $forward 0] getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return {}
    }
    incr hops
  }
  return {}
}

# trace every chain from scan_in[i] to scan_out[i]
proc trace_chains {block chains} {
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
      lappend lengths -1
      continue
    }
    set net [$start getNet]
    set length 0
    set end ""
    while {$length < 100000} {
      set step [next_in_chain $net]
      if {![llength $step]} break
      if {[lindex $step 0] eq "port"} {
        set end [lindex $step 1]
        break
      }
      incr length
      set qn [[lindex $step 1] findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} break
    }
    if {$end ne "scan_out\[$chain\]"} {
      set length -1
    }
    lappend lengths $length
  }
  return $lengths
}

# apply a damage, to see the checks fail
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  puts "check: damaging the database ($::env(DAMAGE))"
  switch $::env(DAMAGE) {
    pin {
      set bterm [$block findBTerm clk]
      set die [$block getDieArea]
      set bpin [lindex [$bterm getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      set layer [$box getTechLayer]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [$die xMin] [expr {[$die yMax] - 100}] [expr {[$die xMin] + 24}] [expr {[$die yMax] - 76}]
    }
    fence {
      foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
      }
    }
    orient {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "dre_tile"} {
          $inst setOrient R0
        }
      }
    }
    chain {
      foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          [$inst findITerm SI] disconnect
          break
        }
      }
    }
    default {
      error "unknown damage $::env(DAMAGE)"
    }
  }
}

set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
puts [format "check: %s die %.2f x %.2f um" $level $die_w $die_h]

# every flop is a scan flop
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match DFF* $cell]} {
    incr plain
  } elseif {[string match SDFH* $cell]} {
    incr scan
  }
}
result [expr {$plain == 0 && $scan > 0}] "flops: $scan scan flops, $plain without scan"

if {$level eq "dre_tile"} {

  # outline: 2:3 with the long edge horizontal
  set ratio [expr {$die_w / $die_h}]
  result [expr {$ratio > 1.40 && $ratio < 1.60}] [format "tile aspect %.3f (width over height, 1.5 planned)" $ratio]

  # starting utilization
  set util [utilization $block]
  result [expr {$util > 0.45 && $util < 0.66}] [format "tile utilization %.1f%% (52%% at the floorplan, repair adds some)" [expr {100 * $util}]]

  # every pin on the south edge, banks over their halves
  set south 0
  set misplaced {}
  set mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {![llength $box]} {
      lappend misplaced $name
      continue
    }
    lassign $box x0 y0 x1 y1
    if {$y0 != [$die yMin]} {
      lappend misplaced $name
      continue
    }
    set x [expr {($x0 + $x1) / 2}]
    if {[string match bank0_* $name] && $x >= $mid_x} {
      lappend misplaced $name
      continue
    }
    if {[string match bank1_* $name] && $x <= $mid_x} {
      lappend misplaced $name
      continue
    }
    if {[regexp {^(col_|load_|set_|scan_|clk|rst_n)} $name]} {
      set offset [expr {abs($x - $mid_x) / double([$die dx])}]
      if {$offset > 0.25} {
        lappend misplaced $name
        continue
      }
    }
    incr south
  }
  result [expr {![llength $misplaced]}] "tile pins: $south on the south edge in order, misplaced: [lrange $misplaced 0 5]"

  # the register file is one fenced region
  set fenced 0
  set rf_cells 0
  set outside 0
  set regions [$block getRegions]
  foreach inst [$block getInsts] {
    if {![string match u_window.* [$inst getName]]} continue
    incr rf_cells
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      incr fenced
    }
  }
  result [expr {[llength $regions] == 1 && $rf_cells > 0 && $fenced == $rf_cells}] \
    "register file: [llength $regions] region, $fenced of $rf_cells cells fenced"

  # four chains of similar length
  set lengths [trace_chains $block 4]
  set good [expr {[lsearch $lengths -1] < 0}]
  if {$good} {
    set spread [expr {double([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths]}]
    set total [expr [join $lengths +]]
    set good [expr {$spread < 0.1 && $total == $scan}]
  }
  result $good "tile chains: lengths $lengths cover $scan scan flops"

} else {

  # tiles: north R0, south MX, pin edge facing the spine
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell eq "dre_tile"} {
      lappend tiles $inst
    } elseif {$cell eq "fakeram_256x128"} {
      lappend srams $inst
    }
  }
  result [expr {[llength $tiles] == 8 && [llength $srams] == 16}] "macros: [llength $tiles] tiles, [llength $srams] SRAMs"
  set spine_y0 1e12
  set spine_y1 -1e12
  foreach sram $srams {
    set box [$sram getBBox]
    set spine_y0 [expr {min($spine_y0, [$box yMin])}]
    set spine_y1 [expr {max($spine_y1, [$box yMax])}]
  }
  set wrong {}
  foreach tile $tiles {
    set box [$tile getBBox]
    set orient [$tile getOrient]
    if {[$box yMin] >= $spine_y1 && $orient eq "R0"} continue
    if {[$box yMax] <= $spine_y0 && $orient eq "MX"} continue
    lappend wrong [$tile getName]
  }
  result [expr {![llength $wrong]}] "tile orientation: wrong for [list $wrong]"

  # SRAM pairs face each other with their pin sides
  set wrong {}
  foreach sram $srams {
    set orient [$sram getOrient]
    if {$orient ni {R0 MY}} {
      lappend wrong [$sram getName]
    }
  }
  result [expr {![llength $wrong]}] "SRAM orientation: upright, R0 or MY; wrong: [list $wrong]"

  # channels between tile columns
  set rows {}
  foreach tile $tiles {
    set box [$tile getBBox]
    dict lappend rows [expr {[$box yMin] >= $spine_y1}] [list [$box xMin] [$box xMax]]
  }
  set widest 0.0
  dict for {north spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set gap [um [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]
      set widest [expr {max($widest, $gap)}]
    }
  }
  result [expr {$widest > 0 && $widest <= 12.0}] [format "channels between tiles: widest %.2f um (12 at most)" $widest]

  # pin sides
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {![llength $box]} {
      lappend misplaced $name
      continue
    }
    lassign $box x0 y0 x1 y1
    set side ""
    if {$x0 == [$die xMin]} {
      set side west
    } elseif {$x1 == [$die xMax]} {
      set side east
    } elseif {$y1 == [$die yMax]} {
      set side north
    } elseif {$y0 == [$die yMin]} {
      set side south
    }
    if {[regexp {^(in_|clk$)} $name] && $side ne "west"} {
      lappend misplaced $name
    } elseif {[string match out_* $name] && $side ne "east"} {
      lappend misplaced $name
    } elseif {[string match cfg_* $name] && $side ne "north"} {
      lappend misplaced $name
    } elseif {[regexp {^(rst_n|scan_)} $name] && $side ne "south"} {
      lappend misplaced $name
    }
  }
  result [expr {![llength $misplaced]}] "top pins: misplaced [lrange $misplaced 0 5]"

  # 17 chains
  set lengths [trace_chains $block 17]
  result [expr {[lsearch $lengths -1] < 0}] "top chains: lengths $lengths"
}

# routing layers of the flow's settings
set top_layer [expr {$level eq "dre_tile" ? "M6" : "M7"}]
set settings [open $::env(ROUTING_SETTINGS)]
set text [read $settings]
close $settings
result [regexp "set_routing_layers\\s+-signal\\s+\\S+-$top_layer\\M" $text] "routing layers: signals up to $top_layer in $::env(ROUTING_SETTINGS)"

puts "check: $failures failed"
if {$failures} {
  exit 1
}
