# Functional ECO on the released top's final database
#
# Reads the released database ($::env(ECO_START)), applies the functional
# patch that flow/eco/cone_patch.py wrote ($::env(ECO_PATCH)) with the
# placement rules of the ECO ($::env(ECO_PLACE)), and writes the ECO's
# final database, DEF, netlist, SPEF and GDS to $::env(TOP_BUILD). Only the
# new cells are placed: every released cell is locked, fillers are taken out
# around the new cells and put back after. Timing is repaired on the new
# cells and nets alone, since every released cell and net is dont_touch.

source [file dirname [info script]]/../top/corners.tcl
source [file dirname [info script]]/../steps.tcl
set reports $build/reports
file mkdir $reports
read_db $::env(ECO_START)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
top_dont_use
source [file dirname [info script]]/../top/route_layers.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]
set results {}

set ::clock_tree_built 1
top_read_sdc $::env(TOP_SDC)

# The database names escape the brackets of the netlists' names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the released database"
  }
  return $inst
}

# Released cells are kept by name, since the sweep and the filler step
# destroy some.
set released_status [dict create]
foreach inst [$block getInsts] {
  dict set released_status [$inst getName] [$inst getPlacementStatus]
}
set released_count [dict size $released_status]

# note every net's wire, to find what routing must do again
global_route -start_incremental

# ---------------------------------------------------------------------------
# read the patch
set patch_nets {}
set patch_cells {}
set patch_registers {}
set patch_rewires {}
proc eco_net {name} { lappend ::patch_nets $name }
proc eco_cell {name master pins} { lappend ::patch_cells [list $name $master $pins] }
proc eco_register {name master d qn} { lappend ::patch_registers [list $name $master $d $qn] }
proc eco_rewire {name d} { lappend ::patch_rewires [list $name $d] }
source $::env(ECO_PATCH)
source $::env(ECO_PLACE)
puts "eco: patch of [llength $patch_cells] gates, [llength $patch_registers] registers, [llength $patch_rewires] rewired registers"

# New nets and cells take the prefix eco_, except the registers, which keep
# their RTL names.
proc new_net_name {name} { return "eco_net_$name" }
proc new_cell_name {name} { return "eco_cell_$name" }

# The net of a released input port, past the buffers in front of it, so
# that the new loads see the same hold delay as the released ones.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "eco: no port $name" }
  set net [$bterm getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} break
    set net $next
  }
  return $net
}

# resolve a reference of the patch to a net of the database
set created_nets [dict create]
proc resolve {ref} {
  lassign $ref kind a b
  switch -- $kind {
    net {
      return [dict get $::created_nets $a]
    }
    port {
      return [port_net $a]
    }
    pin {
      set inst [find_inst $a]
      set iterm [$inst findITerm $b]
      if {$iterm eq "NULL"} { error "eco: no pin $b on $a" }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [new_net_name "[plain_name [$inst getName]]_$b"]]
        $iterm connect $net
      }
      return $net
    }
  }
  error "eco: reference $ref not understood"
}

foreach name $patch_nets {
  dict set created_nets $name [odb::dbNet_create $block [new_net_name $name]]
}

# the new gates, as the patched synthesis has them
set new_insts {}
set added_kinds [dict create]
foreach entry $patch_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no cell $master_name in the libraries" }
  set inst [odb::dbInst_create $block $master [new_cell_name $name]]
  foreach {pin ref} $pins {
    [$inst findITerm $pin] connect [resolve $ref]
  }
  lappend new_insts $inst
  dict incr added_kinds $master_name
}

# The new registers as scan flops: the scan twin of the patched
# synthesis's DFFHQNx1, with the same QN.
set new_registers {}
foreach entry $patch_registers {
  lassign $entry name master_name d qn
  if {![string match DFFHQNx1_* $master_name]} { error "eco: register $name is a $master_name" }
  set master [$db findMaster [regsub {^DFFHQNx1} $master_name SDFHx1]]
  set inst [odb::dbInst_create $block $master [db_name $name]]
  [$inst findITerm D] connect [resolve $d]
  if {$qn ne ""} {
    [$inst findITerm QN] connect [dict get $created_nets $qn]
  } else {
    [$inst findITerm QN] connect [odb::dbNet_create $block [new_net_name "${name}_QN"]]
  }
  lappend new_insts $inst
  lappend new_registers $inst
  dict incr added_kinds [$master getName]
}

# the changed registers take their new next state
set swept_from {}
foreach entry $patch_rewires {
  lassign $entry name d
  set iterm [[find_inst $name] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve $d]
  lappend swept_from $old
}

# Sweep the logic that no longer drives anything, back from the old next
# state nets: gates, buffers and hold buffers, never a register, macro,
# clock cell or port buffer.
set removed {}
set removed_kinds [dict create]
set lost_pins [dict create]
# Nets left without pins are destroyed after global routing: destroying
# them while the incremental router watches the block corrupted its memory.
set dead_nets [dict create]
while {[llength $swept_from]} {
  set swept_from [lassign $swept_from net]
  if {[$net getBTerms] ne ""} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads} continue
  if {$driver eq ""} {
    dict set dead_nets [$net getName] 1
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$driver findITerm CLK] ne "NULL" || [string match clk* [$driver getName]]} continue
  set outputs [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
  if {[llength $outputs] != 1} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  lappend removed [$driver getName]
  dict incr removed_kinds [$master getName]
  foreach input $inputs { dict set lost_pins [$input getName] 1 }
  odb::dbInst_destroy $driver
  dict set dead_nets [$net getName] 1
  lappend swept_from {*}$inputs
}
puts "eco: [llength $removed] released cells no longer drive anything and are removed"

# ---------------------------------------------------------------------------
# placement: registers beside their anchors, gates at the centre of what
# they connect to
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set anchor_of [dict create]
foreach inst $new_registers {
  set name [plain_name [$inst getName]]
  set anchor ""
  foreach {pattern anchor_name} $eco_anchors {
    if {[string match $pattern $name]} { set anchor [find_inst $anchor_name]; break }
  }
  if {$anchor eq ""} { error "eco: no anchor for the new register $name" }
  dict set anchor_of [$inst getName] $anchor
  lassign [centre_of $anchor] x y
  $inst setLocation $x $y
}
set position [dict create]
foreach inst $new_insts {
  if {[dict exists $anchor_of [$inst getName]]} {
    dict set position [$inst getName] [centre_of $inst]
  } else {
    dict set position [$inst getName] {}
  }
}
# Each gate goes to the mean of the registers that it feeds, through other
# new gates: a register's next-state logic then stands beside it, and the
# wires that cross the core are those that leave a register, such as the
# transfer pulse. Taking the mean of every pin on a gate's nets put the
# count's gates halfway between the collector and the register block.
foreach inst $new_insts {
  if {[dict exists $anchor_of [$inst getName]]} continue
  set seen [dict create [$inst getName] 1]
  set front [list $inst]
  set sx 0.0; set sy 0.0; set n 0
  while {[llength $front]} {
    set front [lassign $front gate]
    foreach iterm [$gate getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set other [$load getInst]
        set name [$other getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[$other findITerm CLK] ne "NULL" || [[$other getMaster] isBlock]} {
          lassign [centre_of $other] x y
          set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr n
        } elseif {[dict exists $position $name]} {
          lappend front $other
        }
      }
    }
  }
  if {!$n} { error "eco: the new gate [$inst getName] feeds no register" }
  dict set position [$inst getName] [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}
# A gate whose centre falls on a macro (a tile or an SRAM) goes to the
# nearest point 4 um outside it, past the macro's halo.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {4 * $dbu}]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set core [$block getCoreArea]
proc off_macros {inst x y} {
  set moved 0
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set choices [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $choices] 0] -> x y
    set moved 1
  }
  set x [expr {max([$::core xMin], min($x, [$::core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$::core yMin], min($y, [$::core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $moved
}
set moved_off_macros 0
foreach inst $new_insts {
  set at [dict get $position [$inst getName]]
  if {$at eq {}} { error "eco: no position for [$inst getName]" }
  incr moved_off_macros [off_macros $inst {*}$at]
}
puts "eco: $moved_off_macros new cells moved off macros"

# take the fillers out around each new cell, lock every released cell and
# legalise the new ones
proc free_room {insts half_x half_y} {
  set taken 0
  set boxes [lmap inst $insts { centre_of $inst }]
  foreach inst [$::block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    lassign [centre_of $inst] fx fy
    foreach at $boxes {
      if {abs($fx - [lindex $at 0]) <= $half_x && abs($fy - [lindex $at 1]) <= $half_y} {
        odb::dbInst_destroy $inst
        incr taken
        break
      }
    }
  }
  return $taken
}
set fillers_taken [free_room $new_insts [expr {8 * $dbu}] [expr {4 * 270}]]
puts "eco: $fillers_taken fillers taken out around the new cells"
proc lock_released {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::released_status [$inst getName]] && [$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
lock_released
detailed_placement
check_placement -verbose

# A new gate on a released signal taps it at the nearest point of its
# buffer tree, since a released net is not repaired: the reset from the
# synchronizer at the core's centre reaches the register block through a
# tree of buffers, and a branch from its root would cross the core.
proc tap_candidates {net} {
  set nets [list $net]
  set front [list $net]
  while {[llength $front]} {
    set front [lassign $front n]
    foreach iterm [$n getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clk* [$inst getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [llength [$out getBTerms]] || [lsearch -exact $nets $out] >= 0} continue
      lappend nets $out
      lappend front $out
    }
  }
  return $nets
}
proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre_of [$iterm getInst]] }
  }
  return {}
}
set retapped 0
foreach inst $new_insts {
  lassign [centre_of $inst] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net isSpecial] || [string match eco_net_* [$net getName]] || [$net getSigType] eq "CLOCK"} continue
    set best $net
    set at [driver_centre $net]
    if {$at eq {}} continue
    set best_d [expr {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y)}]
    foreach candidate [tap_candidates $net] {
      set at [driver_centre $candidate]
      if {$at eq {}} continue
      set d [expr {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y)}]
      if {$d < $best_d} { set best $candidate; set best_d $d }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      dict set lost_pins [$net getName] 1
      incr retapped
    }
  }
}
puts "eco: $retapped new pins moved to a nearer point of a released buffer tree"

# A released net is dont_touch in the repair, so new pins more than 20 um
# from its driver hang on a buffer of their own beside the driver: the wire
# to them is then a new net that the repair may buffer. In the first run on
# release 1.0.1 the count's reset gates hung on rst_regs_n's own output,
# 100 um away, and that net reached 457 ps of slew at SS.
set tap_buffers {}
set far [dict create]
foreach inst $new_insts {
  lassign [centre_of $inst] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net isSpecial] || [string match eco_net_* [$net getName]] || [$net getSigType] eq "CLOCK"} continue
    set at [driver_centre $net]
    if {$at eq {}} continue
    if {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y) <= 20 * $dbu} continue
    dict lappend far [$net getName] $iterm
  }
}
dict for {name iterms} $far {
  set net [$block findNet $name]
  set k [llength $tap_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "eco_tap_buffer_$k"]
  set tap [odb::dbNet_create $block "eco_net_tap_$k"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tap
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap
  }
  lassign [driver_centre $net] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set lost_pins $name 1
  lappend tap_buffers $buffer
  lappend new_insts $buffer
  dict incr added_kinds BUFx2_ASAP7_75t_L
}
puts "eco: [llength $tap_buffers] released nets feed their far new pins through a buffer of their own"

# ---------------------------------------------------------------------------
# clock and scan: each new register joins its anchor's clock leaf and scan
# enable, and each group of new registers is spliced into the scan chain at
# the anchor's scan input, ordered by distance
set groups [dict create]
foreach inst $new_registers {
  set anchor [dict get $anchor_of [$inst getName]]
  set clock [[$anchor findITerm CLK] getNet]
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
      error "eco: the anchor [$anchor getName] is on a gated clock"
    }
  }
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SE] connect [[$anchor findITerm SE] getNet]
  dict lappend groups [$anchor getName] $inst
}
set spliced {}
set scan_insts {}
dict for {anchor_name members} $groups {
  set anchor [$block findInst $anchor_name]
  set scan_in [$anchor findITerm SI]
  set chain_net [$scan_in getNet]
  # order the group from the anchor's scan input driver outwards
  lassign [centre_of $anchor] px py
  set order {}
  while {[llength $members]} {
    set best ""; set best_d 0
    foreach inst $members {
      lassign [centre_of $inst] x y
      set d [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $d < $best_d} { set best $inst; set best_d $d }
    }
    lappend order $best
    set members [lsearch -all -inline -not -exact $members $best]
    lassign [centre_of $best] px py
  }
  $scan_in disconnect
  set previous $chain_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # A buffer of its own drives the anchor's scan input, so that the last
  # count bit's net has only new loads, which the repair may buffer.
  set k [llength $scan_insts]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "eco_scan_buffer_$k"]
  set link [odb::dbNet_create $block "eco_net_scan_link_$k"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $link
  $scan_in connect $link
  lassign [centre_of $anchor] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend scan_insts $buffer
  lappend new_insts $buffer
  dict incr added_kinds BUFx2_ASAP7_75t_L
  lappend spliced "[llength $order] registers before [plain_name $anchor_name]"
  puts "eco: scan: [llength $order] new registers spliced in before [plain_name $anchor_name]"
}

# ---------------------------------------------------------------------------
# Repair the new nets on placement estimates. Every released cell and net is
# dont_touch, the new ones not.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set new_nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [string match eco_net_* [$net getName]]} {
      dict set new_nets [$net getName] 1
    }
  }
}
foreach inst $new_insts { $inst setDoNotTouch false }
foreach name [dict keys $new_nets] { [$block findNet $name] setDoNotTouch false }
puts "eco: [llength $new_insts] new cells and [dict size $new_nets] new nets open to repair"
estimate_parasitics -placement
report_corners "eco: placed"
repair_design -slew_margin 10
if {[catch {repair_timing -setup -setup_margin 20 -repair_tns 100} message]} {
  puts "eco: setup repair stopped: $message"
}
if {[catch {repair_timing -hold -setup_margin 10 -hold_margin 10 -repair_tns 100} message]} {
  puts "eco: hold repair stopped: $message"
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set repair_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $released_status [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} {
    lappend repair_insts $inst
    dict incr added_kinds [[$inst getMaster] getName]
  }
}
puts "eco: repair added [llength $repair_insts] cells"
set repaired_through [get_cells [lmap inst [concat $new_insts $repair_insts] { $inst getName }]]
report_checks -through $repaired_through -path_delay max -scenes ss -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco_placed_setup_paths.txt
report_checks -through $repaired_through -path_delay min -scenes ff -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco_placed_hold_paths.txt
# the repair's buffers along a wire that crosses a macro go beside it
set moved 0
foreach inst $repair_insts {
  incr moved [off_macros $inst {*}[lrange [centre_of $inst] 0 1]]
}
puts "eco: $moved repair cells moved off macros"
# Take fillers out around the repair's cells, in wider windows while the
# legaliser still fails: its buffers stand along wires that cross macros,
# in channels that can be full.
lock_released
set window 4
while 1 {
  incr fillers_taken [free_room [concat $repair_insts $scan_insts $tap_buffers] [expr {$window * $dbu}] [expr {$window * 135}]]
  if {![catch {detailed_placement} message]} break
  if {$window >= 32} { error "eco: the repair's cells found no legal place: $message" }
  puts "eco: legalising failed with fillers out to $window um, trying [expr {2 * $window}] um"
  set window [expr {2 * $window}]
}
check_placement -verbose
report_corners "eco: repaired"

# put the released cells' placement status back
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released_status $name]} {
    $inst setPlacementStatus [dict get $released_status $name]
  }
}

# ---------------------------------------------------------------------------
# route the new and touched nets again: every net on a new cell, the nets
# that lost a pin to the sweep, and the clock leaves, scan enables and scan
# links that gained one
set new_names [dict create]
foreach inst [concat $new_insts $repair_insts] {
  dict set new_names [$inst getName] 1
}
set touched [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach name [dict keys $lost_pins] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $dead_nets $name]} { dict set touched $name $net }
}
foreach entry $patch_rewires {
  set net [[[find_inst [lindex $entry 0]] findITerm D] getNet]
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
foreach name [dict keys $dead_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Save the placed block and what the later sessions report: the router runs
# in a session of its own (flow/eco/route.tcl), so that a stop on a pin
# without access point (DRT-1231) can be routed again from here.
write_db $build/eco_placed.odb
set state [open $build/eco_state.tcl w]
puts $state "# written by flow/eco/apply.tcl"
foreach name {results added_kinds removed_kinds removed spliced fillers_taken retapped} {
  puts $state [list set $name [set $name]]
}
puts $state [list set new_names [dict keys $new_names]]
puts $state [list set counts [dict create gates [llength $patch_cells] registers [llength $patch_registers] \
  scan_buffers [llength $scan_insts] tap_buffers [llength $tap_buffers] repair [llength $repair_insts] nets_routed [dict size $touched]]]
close $state
puts "eco: placed and routed globally in [expr {[clock seconds] - $stage_start}] s"
