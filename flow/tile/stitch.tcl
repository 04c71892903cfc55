# Scan chain stitching

set chain_count 4
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}

# Cut the tile into one strip per chain with equal flop counts. Each chain
# runs north along the west half of its strip and back south along the east
# half, so that it starts and ends near the pins on the south edge.
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set strip [lrange $flops [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend chains [lmap flop [concat $north $south] { lindex $flop 0 }]
}

# connect scan_in, the chain through SI and QN, and scan_out
set lengths {}
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]

  # A chain must not end on the first stage of a synchronizer, which would
  # drive scan_out from a flop that can go metastable.
  if {[string match *stage_first* [[lindex $chain end] getName]]} {
    set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
    lset chains $c $chain
  }
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "stitch: no port scan_in\[$c\] or scan_out\[$c\]"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$c\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # the tie cell that held scan_out low in the RTL loses this load
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set tie_cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
    odb::dbInst_destroy $tie_cell
  }
  lappend lengths [llength $chain]
}

puts "stitch: $chain_count chains of [join $lengths {, }] flops"
set report [open $build/reports/scan_chains.txt w]
for {set c 0} {$c < $chain_count} {incr c} {
  puts $report "chain $c length [lindex $lengths $c] first [[lindex $chains $c 0] getName] last [[lindex $chains $c end] getName]"
}
close $report
