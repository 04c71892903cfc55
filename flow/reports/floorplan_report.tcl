# Floorplan report

set script [info script]
set flow [file dirname [file dirname $script]]
set level $::env(LEVEL)
set database $::env(REPORT_DB)
set output $::env(REPORT_FILE)
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : ""}]

# read the libraries of the level
switch $level {
  dre_tile {
    source $flow/tile/libraries.tcl
  }
  dre {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    source $flow/top/setup.tcl
  }
  default {
    error "floorplan_report: unknown level $level"
  }
}

read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "floorplan_report: $database holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Name the edge of an outline that a pin box touches. A box that touches
# two edges sits in a corner and counts as on neither.
proc edge_of {box outline} {
  set edges {}
  if {[$box xMin] <= [$outline xMin]} { lappend edges west }
  if {[$box xMax] >= [$outline xMax]} { lappend edges east }
  if {[$box yMin] <= [$outline yMin]} { lappend edges south }
  if {[$box yMax] >= [$outline yMax]} { lappend edges north }
  if {[llength $edges] == 1} {
    return [lindex $edges 0]
  }
  return [expr {[llength $edges] ? "corner" : "inside"}]
}

# tell a physical-only master by its lack of signal pins
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# keep the report lines and count the failed rules
set lines {}
set rules 0
set failures 0
proc line {text} {
  lappend ::lines $text
}
proc rule {ok text} {
  incr ::rules
  if {$ok} {
    line "  pass  $text"
  } else {
    line "  FAIL  $text"
    incr ::failures
  }
}

# move the first box of a port to the middle of another die edge
proc move_pin {bterm edge} {
  set die [$::block getDieArea]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBox_destroy $box
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  set y [expr {([$die yMin] + [$die yMax]) / 2}]
  switch $edge {
    north { set y [expr {[$die yMax] - $height}] }
    south { set y [$die yMin] }
    west { set x [$die xMin] }
    east { set x [expr {[$die xMax] - $width}] }
  }
  odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
}

# perturb the database, to see the rules fail
if {$damage ne ""} {
  puts "floorplan_report: damaging the database ($damage)"
  switch "$level $damage" {
    "dre_tile port" {
      move_pin [$block findBTerm load_done] north
    }
    "dre_tile aspect" {
      $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
        [$die xMax] [expr {[$die yMax] + [$die dy] / 20}]]
    }
    "dre port" {
      move_pin [$block findBTerm cfg_ack] south
    }
    "dre shift" {
      set tile [$block findInst u_tile_1]
      $tile setPlacementStatus PLACED
      lassign [$tile getLocation] x y
      $tile setLocation [expr {$x + 5 * $dbu}] $y
    }
    "dre flip" {
      set tile [$block findInst u_tile_4]
      $tile setPlacementStatus PLACED
      lassign [$tile getLocation] x y
      $tile setOrient R0
      $tile setLocation $x $y
    }
    default {
      error "floorplan_report: unknown damage $damage at $level"
    }
  }
  set die [$block getDieArea]
}

# Check that an outline is 2:3 with its long edge horizontal, within 2%.
proc check_aspect {what width height} {
  set ratio [expr {$width / $height}]
  set off [expr {abs($ratio / 1.5 - 1.0)}]
  line [format "  %s %.3f x %.3f um, width over height %.4f" $what $width $height $ratio]
  rule [expr {$width > $height && $off <= 0.02}] \
    [format "%s is 2:3 with the long edge horizontal (off by %.2f%%, 2%% allowed)" $what [expr {100 * $off}]]
}

# outline
line "Outline"
line [format "  die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
set core [$block getCoreArea]
line [format "  core [box_um $core], %.3f x %.3f um" [um [$core dx]] [um [$core dy]]]
if {$level eq "dre_tile"} {
  check_aspect "tile die" [um [$die dx]] [um [$die dy]]
} else {
  set tile_master [$db findMaster dre_tile]
  check_aspect "tile abstract" [um [$tile_master getWidth]] [um [$tile_master getHeight]]
}

# Sum the rows, less the taps and end caps. Fill and decaps take no area
# from placement, so they stay out of both sums.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set fixed_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {![physical_only $master]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  } elseif {![regexp {^(FILL|DECAP)} [$master getName]]} {
    set fixed_area [expr {$fixed_area + $area}]
  }
}
set free_area [expr {$row_area - $fixed_area}]
set scale [expr {double($dbu) * $dbu}]
line ""
line "Standard-cell utilization"
line [format "  %d cells, %.1f um2" $cells [expr {$cell_area / $scale}]]
line [format "  rows %.1f um2, less %.1f um2 of taps and end caps, leaves %.1f um2 free" \
  [expr {$row_area / $scale}] [expr {$fixed_area / $scale}] [expr {$free_area / $scale}]]
line [format "  utilization %.1f%%" [expr {100.0 * $cell_area / $free_area}]]
puts [format "floorplan_report: utilization %.1f%%" [expr {100.0 * $cell_area / $free_area}]]

# fenced regions
line ""
line "Fenced regions"
set regions [$block getRegions]
if {![llength $regions]} {
  line "  none"
}
foreach region $regions {
  set members 0
  set outside 0
  set boxes [$region getBoundaries]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set cell [$inst getBBox]
      set inside 0
      foreach box $boxes {
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
            [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
      }
    }
  }
  foreach box $boxes {
    line [format "  %s %s [box_um $box], %.3f x %.3f um" [$region getName] [$region getRegionType] \
      [um [$box getDX]] [um [$box getDY]]]
  }
  line "  [$region getName] holds $members cells, $outside of them outside its boxes"
}
if {$level eq "dre_tile"} {
  rule [expr {[llength $regions] == 1}] "one fence for the register file ([llength $regions] found)"
}

# Sort the signal pins of an instance by the edge of its outline they lie on.
proc instance_edges {inst} {
  set edges [dict create]
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict lappend edges [edge_of [$iterm getBBox] $outline] [$mterm getName]
  }
  return $edges
}

if {$level eq "dre_tile"} {

  # every signal pin on the south edge, which faces the spine
  set edges [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge unplaced
    set bpins [$bterm getBPins]
    if {[llength $bpins]} {
      set edge [edge_of [[lindex $bpins 0] getBBox] $die]
    }
    dict lappend edges $edge [$bterm getName]
  }
  line ""
  line "Tile pins by edge"
  dict for {edge names} $edges {
    set text [format "  %-9s %4d" $edge [llength $names]]
    if {$edge ne "south"} {
      append text "  [lrange $names 0 5]"
    }
    line $text
  }
  set south [expr {[dict exists $edges south] ? [llength [dict get $edges south]] : 0}]
  set total [llength [concat {*}[dict values $edges]]]
  rule [expr {$south == $total}] "$south of $total signal pins on the south edge"

} else {

  # macros
  set tiles {}
  set srams {}
  line ""
  line "Macros"
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] $inst]
    }
  }
  foreach entry [lsort -dictionary -index 0 $macros] {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    switch [$master getName] {
      dre_tile { lappend tiles $inst }
      fakeram_256x128 { lappend srams $inst }
    }
    line [format "  %-18s %-16s %-3s [box_um [$inst getBBox]]" [$inst getName] [$master getName] [$inst getOrient]]
  }
  rule [expr {[llength $tiles] == 8 && [llength $srams] == 16}] \
    "[llength $tiles] tiles and [llength $srams] SRAMs placed (8 and 16 planned)"

  # find the spine from the SRAMs
  set spine_bottom [$die yMax]
  set spine_top [$die yMin]
  foreach sram $srams {
    set box [$sram getBBox]
    set spine_bottom [expr {min($spine_bottom, [$box yMin])}]
    set spine_top [expr {max($spine_top, [$box yMax])}]
  }
  line [format "  spine from y %.3f to %.3f um" [um $spine_bottom] [um $spine_top]]

  # channels between neighbouring tile columns
  line ""
  line "Channels between tile columns"
  set rows [dict create north {} south {} spine {}]
  foreach tile $tiles {
    set box [$tile getBBox]
    set row spine
    if {[$box yMin] >= $spine_top} {
      set row north
    } elseif {[$box yMax] <= $spine_bottom} {
      set row south
    }
    dict lappend rows $row [list [$box xMin] [$box xMax] [$tile getName]]
  }
  rule [expr {![llength [dict get $rows spine]]}] "no tile overlaps the spine"
  foreach row {north south} {
    set spans [lsort -integer -index 0 [dict get $rows $row]]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lassign [lindex $spans [expr {$i - 1}]] - west_right west_name
      lassign [lindex $spans $i] east_left - east_name
      set width [um [expr {$east_left - $west_right}]]
      rule [expr {$width >= 0.0 && $width <= 12.0}] \
        [format "%s row, %s to %s: %.3f um (12 um at most)" $row $west_name $east_name $width]
    }
  }

  # Pair each SRAM with its pins on the east with the next SRAM east of it
  # that has its pins on the west.
  line ""
  line "Channels between the pin sides of SRAM pairs"
  set pin_edge [dict create]
  foreach sram $srams {
    set edges [dict keys [instance_edges $sram]]
    dict set pin_edge $sram [expr {[llength $edges] == 1 ? [lindex $edges 0] : "mixed"}]
  }
  set paired {}
  foreach sram $srams {
    if {[dict get $pin_edge $sram] ne "east"} continue
    set box [$sram getBBox]
    set partner ""
    set gap 0
    foreach other $srams {
      set other_box [$other getBBox]
      if {[dict get $pin_edge $other] ne "west" || [$other_box xMin] < [$box xMax]} continue
      if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
      set distance [expr {[$other_box xMin] - [$box xMax]}]
      if {$partner eq "" || $distance < $gap} {
        set partner $other
        set gap $distance
      }
    }
    if {$partner eq ""} continue
    lappend paired $sram $partner
    set width [um $gap]
    rule [expr {abs($width - 12.0) <= 1.2}] \
      [format "%s to %s: %.3f um (about 12 um, 10%% allowed)" [$sram getName] [$partner getName] $width]
  }
  set lonely {}
  foreach sram $srams {
    if {$sram ni $paired} {
      lappend lonely [$sram getName]
    }
  }
  set text "[llength $srams] SRAMs in [expr {[llength $paired] / 2}] facing pairs"
  if {[llength $lonely]} {
    append text ", unpaired: $lonely"
  }
  rule [expr {![llength $lonely] && [llength [lsort -unique $paired]] == [llength $paired]}] $text

  # every top port on its planned edge
  set planned {
    clk {^clk$} north
    rst_n {^rst_n$} south
    in_* {^in_} west
    out_* {^out_} east
    cfg_* {^cfg_} north
    scan_in[0-7] {^scan_in\[[0-7]\]$} north
    scan_* {^scan_} south
  }
  set on_edge [dict create]
  set off_edge [dict create]
  foreach {group pattern edge} $planned {
    dict set on_edge $group 0
    dict set off_edge $group {}
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set group unplanned
    set expected none
    foreach {label pattern edge} $planned {
      if {[regexp $pattern $name]} {
        set group $label
        set expected $edge
        break
      }
    }
    set edge unplaced
    set bpins [$bterm getBPins]
    if {[llength $bpins]} {
      set edge [edge_of [[lindex $bpins 0] getBBox] $die]
    }
    if {$edge eq $expected} {
      dict incr on_edge $group
    } else {
      dict lappend off_edge $group "$name ($edge)"
    }
  }
  line ""
  line "Top ports by planned edge"
  foreach {group pattern edge} [concat $planned {unplanned {} none}] {
    set off [expr {[dict exists $off_edge $group] ? [dict get $off_edge $group] : ""}]
    set on [expr {[dict exists $on_edge $group] ? [dict get $on_edge $group] : 0}]
    if {$group eq "unplanned" && ![llength $off]} continue
    set text [format "%-9s %-5s %3d of %d ports" $group $edge $on [expr {$on + [llength $off]}]]
    if {[llength $off]} {
      append text ", elsewhere: [lrange $off 0 3]"
    }
    rule [expr {![llength $off]}] $text
  }

  # every tile pin on the long edge that faces the spine
  line ""
  line "Tile pins on the edge facing the spine"
  set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
  foreach tile $tiles {
    set box [$tile getBBox]
    set facing [expr {([$box yMin] + [$box yMax]) / 2 > $spine_middle ? "south" : "north"}]
    set edges [instance_edges $tile]
    set total [llength [concat {*}[dict values $edges]]]
    set on [expr {[dict exists $edges $facing] ? [llength [dict get $edges $facing]] : 0}]
    set elsewhere [dict remove $edges $facing]
    set text [format "%-9s %-3s %s edge, %d of %d signal pins" [$tile getName] [$tile getOrient] $facing $on $total]
    if {[dict size $elsewhere]} {
      append text ", others on the [join [dict keys $elsewhere] { and }] edge"
    }
    rule [expr {$on == $total && [$box getDX] > [$box getDY]}] $text
  }
}

# write the report
set report [open $output w]
puts $report "Generated by $script from $database"
if {$damage ne ""} {
  puts $report "Damaged in memory before measuring ($damage), so the figures are not the design's"
}
puts $report "Level $level"
puts $report ""
puts $report [join $lines \n]
puts $report ""
puts $report [expr {$failures ? "Result: FAIL, $failures of $rules rules" : "Result: pass, $rules rules"}]
close $report
puts "floorplan_report: $failures of $rules rules failed, wrote $output"

if {$failures} {
  exit 1
}
