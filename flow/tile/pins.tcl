# Tile pin placement

# list the bits of a port in ascending order
proc port_bits {block pattern} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set index -1
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# interleave two buses bit by bit
proc interleave {first second} {
  set pins {}
  foreach a $first b $second {
    lappend pins {*}[concat $a $b]
  }
  return $pins
}

# Order the bank pins bit by bit with read and write data side by side, and
# the request pins next to the middle, so that each bus lies above its SRAM.
set bank0 [concat \
  [interleave [port_bits $block bank0_rdata*] [port_bits $block bank0_wdata*]] \
  [port_bits $block bank0_addr*] \
  [port_bits $block bank0_we] \
  [port_bits $block bank0_ce]]
set bank1 [concat \
  [port_bits $block bank1_ce] \
  [port_bits $block bank1_we] \
  [port_bits $block bank1_addr*] \
  [interleave [port_bits $block bank1_rdata*] [port_bits $block bank1_wdata*]]]
set middle [concat \
  [port_bits $block set_thresh*] \
  [port_bits $block set_step*] \
  [port_bits $block set_bypass] \
  [port_bits $block load_done] \
  [port_bits $block load_ready] \
  [port_bits $block rst_n] \
  [port_bits $block scan_in*] \
  [port_bits $block clk] \
  [port_bits $block scan_en] \
  [port_bits $block scan_out*] \
  [port_bits $block col_credit] \
  [port_bits $block col_valid] \
  [port_bits $block col_first] \
  [port_bits $block col_last] \
  [port_bits $block col_data*]]
set pins [concat $bank0 $middle $bank1]

# every port must have a place
if {[llength $pins] != [llength [$block getBTerms]] || [llength [lsort -unique $pins]] != [llength $pins]} {
  error "pins: [llength $pins] placed of [llength [$block getBTerms]] ports"
}

# find the M5 tracks clear of the M5 straps, so that every pin runs straight north
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set track_pitch 0.048
set track_offset 0.012
set strap_span [expr {2 * $strap_m5_width + $strap_m5_spacing}]
set slots {}
for {set x [expr {$track_offset + ceil(($core_x0 - $track_offset) / $track_pitch) * $track_pitch}]} {$x < $core_x1} {set x [expr {$x + $track_pitch}]} {
  set into [expr {fmod($x - $core_x0 - $strap_m5_offset + $track_pitch, $strap_m5_pitch)}]
  if {$into < $strap_span + 2 * $track_pitch} continue
  lappend slots $x
}
if {[llength $slots] < [llength $pins]} {
  error "pins: [llength $pins] pins need more than [llength $slots] free tracks"
}

# spread the pins evenly over the free tracks, west to east
suppress_message PPL 70
set count [llength $pins]
set step [expr {([llength $slots] - 1) / double($count - 1)}]
for {set i 0} {$i < $count} {incr i} {
  set x [lindex $slots [expr {round($i * $step)}]]
  place_pin -pin_name [lindex $pins $i] -layer M5 -location [list $x 0] -pin_size {0.024 0.4} -force_to_die_boundary
}
puts [format "pins: %d pins on the south edge, one every %.3f um" $count [expr {$step * $track_pitch}]]
