# Functional ECO, second session: detailed routing of the placed block
#
# The router can stop on a pin without access point (DRT-1231), on a net
# that the ECO did not touch; routing again in the same session left
# hundreds of markers on the top. With ECO_RETRY_LOG naming the log of the
# session that stopped, this session drops the wires of each such pin's net
# as well and routes again from the saved block.

source [file dirname [info script]]/../top/corners.tcl
source [file dirname [info script]]/../steps.tcl
set reports $build/reports
set stage_start [clock seconds]
read_db $build/eco_placed.odb
source [file dirname [info script]]/../top/route_layers.tcl
set block [ord::get_db_block]

set retried {}
if {[info exists ::env(ECO_RETRY_LOG)] && $::env(ECO_RETRY_LOG) ne ""} {
  set log [open $::env(ECO_RETRY_LOG)]
  set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} [read $log]]]
  close $log
  if {![llength $pins]} {
    error "eco: the first routing session failed without DRT-1231, see $::env(ECO_RETRY_LOG)"
  }
  foreach line $pins {
    regexp {Pin (\S+) does not have access point} $line -> pin_name
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco: no cell for $pin_name" }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on $pin_name" }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend retried $pin_name
    puts "eco: routing the net of $pin_name again, since the pin had no access point"
  }
}

set violations [route_in_detail eco]
set report [open $build/eco_route.txt w]
puts $report "access_nets_rerouted [llength $retried]"
puts $report "route_run_time_s [expr {[clock seconds] - $stage_start}]"
puts $report "router_violations $violations"
close $report
write_db $build/eco_routed.odb
