# Top-level ECO routing, second session

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../steps.tcl
set stage_start [clock seconds]

# find the pins that the first session's router found without access
set log [open $build/logs/7_eco.log]
set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} [read $log]]]
close $log
if {![llength $pins]} {
  error "eco: the first routing session failed without DRT-1231, see $build/logs/7_eco.log"
}

read_db $build/eco_placed.odb
set block [ord::get_db_block]
set results [split [string trim [read [set report [open $reports/eco_placed.txt]]]] \n]
close $report

# drop the wires of each such pin's net as well
foreach line $pins {
  regexp {Pin (\S+) does not have access point} $line -> pin_name
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no cell for $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on $pin_name"
  }
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: routing the net of $pin_name again, since the pin had no access point"
}
lappend results "eco_access_nets_rerouted [llength $pins]"

# route in detail
set violations [route_in_detail eco]
lappend results "router_violations $violations"
lappend results "hold_buffers [count_hold_buffers $block]" "retry_run_time_s [expr {[clock seconds] - $stage_start}]"

set report [open $reports/eco.txt w]
puts $report [join $results \n]
close $report
puts "eco: [join $results {, }]"

write_db $build/eco.odb
