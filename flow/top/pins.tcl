# Top-level pin placement

set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $micron}]
set west_zone [expr {$core_left + $end_zone}]

# list the bits of a bus in index order
proc bus_bits {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

# Put the input stream on the west edge and the output stream on the east
# edge, both level with the spine.
set spine_range "$spine_bottom-$spine_top"
set_io_pin_constraint -region left:$spine_range -group -order \
  -pin_names [concat in_valid in_last [bus_bits in_data*] in_ready]

# Put clk on the north edge in the middle channel between tile columns 1
# and 2, above the centre of the clock tree's H, so that every tile column
# is the same distance from it.
set middle_channel [expr {$core_left + $end_zone + 2 * $tile_width + 1.5 * $column_channel}]
set_io_pin_constraint -region top:[expr {$middle_channel - 1.0}]-[expr {$middle_channel + 1.0}] -pin_names clk
set_io_pin_constraint -region right:$spine_range -group -order \
  -pin_names [concat out_valid out_first out_last [bus_bits out_data*] [bus_bits out_tile*] out_ready]

# put the register port in the north-west corner
set_io_pin_constraint -region top:1.0-$west_zone \
  -pin_names [get_ports {cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}]

# Put the core reset and the scan ports on the south edge, in the end
# zones and the channels between tile columns, away from the tiles. The
# scan inputs of the north tiles' chains go on the north edge instead.
set north_scan_in [lmap chain {0 1 2 3 4 5 6 7} { set port "scan_in\[$chain\]" }]
set_io_pin_constraint -region top:$west_zone-$die_right -pin_names $north_scan_in
# The names are written out: a bracket pattern such as scan_in\[1?\] left
# scan_in[8], [9], [14] and [15] unconstrained in R10, and the placer put
# them on the west and east edges beside their tiles.
set south_scan [lmap chain {8 9 10 11 12 13 14 15 16} { set port "scan_in\[$chain\]" }]
for {set chain 0} {$chain < 17} {incr chain} {
  lappend south_scan "scan_out\[$chain\]"
}
set_io_pin_constraint -region bottom:1.0-$die_right -pin_names [concat rst_n scan_en $south_scan]
set excluded {}
for {set column 0} {$column < 4} {incr column} {
  set column_left [expr {$core_left + $end_zone + $column * ($tile_width + $column_channel)}]
  set column_right [expr {$column_left + $tile_width}]
  lappend excluded -exclude bottom:$column_left-$column_right
  lappend excluded -exclude top:$column_left-$column_right
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.2 -corner_avoidance 1.0 {*}$excluded
