# Tile and SRAM placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]

# find the macros by master and instance name
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    dre_tile {
      if {![regexp {^u_tile_(\d+)$} $name -> index]} { error "macros: unexpected tile instance $name" }
      dict set tiles $index $name
    }
    fakeram_256x128 {
      if {![regexp {^u_sram_(\d+)\.} $name -> index]} { error "macros: unexpected SRAM instance $name" }
      dict set srams $index $name
    }
  }
}
if {[dict size $tiles] != 8 || [dict size $srams] != 16} {
  error "macros: found [dict size $tiles] tiles and [dict size $srams] SRAMs, expected 8 and 16"
}

# Tiles 0 to 3 sit north of the spine in R0, tiles 4 to 7 south of it in
# MX, so that the pin edge of every tile faces the spine.
set spine_bottom [expr {$core_bottom + $tile_height + $spine_gap}]
set pair_width [expr {2 * $sram_width + $pin_channel}]
set pair_inset [expr {($tile_width / 2 - $pair_width) / 2}]
if {$pair_inset < 0} {
  error "macros: an SRAM pair ($pair_width um) is wider than half a tile edge"
}
for {set column 0} {$column < 4} {incr column} {
  set column_left [expr {$core_left + $end_zone + $column * ($tile_width + $column_channel)}]
  set north $column
  set south [expr {$column + 4}]
  place_macro -macro_name [dict get $tiles $north] -orientation R0 \
    -location [list $column_left [expr {$core_top - $tile_height}]]
  place_macro -macro_name [dict get $tiles $south] -orientation MX \
    -location [list $column_left $core_bottom]

  # Place two facing pairs of SRAMs under each column, bank 0 under the
  # west half of the tile edge and bank 1 under the east half. The west
  # SRAM of a pair serves the north tile and is mirrored, so that both pin
  # edges face the channel. The east SRAM serves the south tile.
  foreach bank {0 1} {
    set pair_left [expr {$column_left + $bank * $tile_width / 2 + $pair_inset}]
    set west_sram [dict get $srams [expr {2 * $north + $bank}]]
    set east_sram [dict get $srams [expr {2 * $south + $bank}]]
    place_macro -macro_name $west_sram -orientation MY \
      -location [list $pair_left $spine_bottom]
    place_macro -macro_name $east_sram -orientation R0 \
      -location [list [expr {$pair_left + $sram_width + $pin_channel}] $spine_bottom]
  }
}

# report the macro positions
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macros: %-22s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
  }
}

# Keep global placement out of the gaps behind the SRAMs and between tile
# columns. Left open, the placer fills them and global routing overflows at
# their mouths. The blockages are soft, so repair can still use them.
set spine_top [expr {$spine_bottom + $sram_height}]
for {set column 0} {$column < 4} {incr column} {
  set column_left [expr {$core_left + $end_zone + $column * ($tile_width + $column_channel)}]
  set column_right [expr {$column_left + $tile_width}]

  # between the two pairs, behind the SRAMs
  set gap_left [expr {$column_left + $tile_width / 2 - $pair_inset}]
  set gap_right [expr {$column_left + $tile_width / 2 + $pair_inset}]
  create_blockage -soft -region [list $gap_left $spine_bottom $gap_right $spine_top]

  # between tile columns, down to the spine
  if {$column < 3} {
    set channel_right [expr {$column_right + $column_channel}]
    create_blockage -soft -region [list $column_right [expr {$spine_top + $spine_gap}] $channel_right $core_top]
    create_blockage -soft -region [list $column_right $core_bottom $channel_right [expr {$spine_bottom - $spine_gap}]]
  }
}
