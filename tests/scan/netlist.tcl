# Scan netlist and chain trace

set out_dir $::env(SCAN_OUT)
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : ""}]

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set top [$block getName]
puts "scan: read [llength [$block getInsts]] instances of $top from $::env(SCAN_DB)"

# load the chains of a hardened block, if given
set block_chains {}
if {[info exists ::env(BLOCK_CHAINS)] && $::env(BLOCK_CHAINS) ne ""} {
  set file [open $::env(BLOCK_CHAINS)]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+) chain (\d+) length (\d+) parity (\d) out (\d+)$} $line -> master index length parity out]} {
      dict set block_chains $master $index [list $length $parity $out]
    }
  }
  close $file
  puts "scan: chains of hardened blocks: [dict keys $block_chains]"
}

# Follow a net through buffers and inverters to the scan inputs that it
# feeds, and return {kind instance index parity} for each of them.
proc chain_sinks {net parity} {
  global block_chains
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend sinks [list port NULL $index $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend sinks [list flop $inst 0 $parity]
    } elseif {[dict exists $block_chains $master_name] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend sinks [list block $inst $index $parity]
    } elseif {[regexp {^(BUF|HB\d|INV|CKINV)} $master_name]} {
      set invert [regexp {^(INV|CKINV)} $master_name]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[chain_sinks [$output getNet] [expr {$parity ^ $invert}]]
        }
      }
    }
  }
  return $sinks
}

# output net of a scan flop, and whether it inverts
proc flop_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [list [$iterm getNet] [expr {$pin eq "QN"}]]
    }
  }
  return [list NULL 0]
}

# count the chains
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "scan: $top has no scan_in port"
}

# walk every chain from scan_in to scan_out
set traced {}
set middle_flops {}
for {set c 0} {$c < $chain_count} {incr c} {
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set length 0
  set parity 0
  set flops {}
  set status broken
  set detail "scan_in\[$c\] is not connected"
  set seen {}
  while {$net ne "NULL"} {
    if {[dict exists $seen [$net getName]]} {
      set detail "loop at net [$net getName]"
      break
    }
    dict set seen [$net getName] 1
    set sinks [chain_sinks $net $parity]
    if {[llength $sinks] != 1} {
      set detail "net [$net getName] after $length flops feeds [llength $sinks] scan inputs"
      break
    }
    lassign [lindex $sinks 0] kind inst index parity
    if {$kind eq "port"} {
      if {$index == $c} {
        set status ok
        set detail ""
      } else {
        set detail "reaches scan_out\[$index\]"
      }
      break
    }
    if {$kind eq "flop"} {
      lassign [flop_output $inst] net invert
      incr length
      set parity [expr {$parity ^ $invert}]
      lappend flops $inst
      set detail "flop [$inst getName] has no output net"
      continue
    }
    lassign [dict get $block_chains [[$inst getMaster] getName] $index] block_length block_parity out
    incr length $block_length
    set parity [expr {$parity ^ $block_parity}]
    set net [[$inst findITerm "scan_out\[$out\]"] getNet]
    set detail "[$inst getName] scan_out\[$out\] is not connected"
  }
  lappend traced [list $length $parity $status $detail]
  lappend middle_flops [lindex $flops [expr {[llength $flops] / 2}]]
  if {$status eq "ok"} {
    puts "scan: chain $c traced, $length flops, [expr {$parity ? "inverted" : "direct"}]"
  } else {
    puts "scan: chain $c broken after $length flops, $detail"
  }
}

# write the chains for the level above and for the testbench
set file [open $out_dir/chains.txt w]
for {set c 0} {$c < $chain_count} {incr c} {
  lassign [lindex $traced $c] length parity status
  if {$status eq "ok"} {
    puts $file "$top chain $c length $length parity $parity out $c"
  }
}
close $file

set longest 0
set file [open $out_dir/chains.svh w]
puts $file "localparam int CHAINS = $chain_count;"
set lengths {}
set parities {}
foreach chain [lreverse $traced] {
  lassign $chain length parity status
  set longest [expr {max($longest, $length)}]
  lappend lengths [expr {$status eq "ok" ? "32'd$length" : "32'd0"}]
  lappend parities [expr {$status eq "ok" ? "1'b$parity" : "1'b0"}]
}
puts $file "localparam logic \[32*CHAINS-1:0\] TRACED_LENGTHS = {[join $lengths {, }]};"
puts $file "localparam logic \[CHAINS-1:0\] TRACED_PARITY = {[join $parities {, }]};"
puts $file "localparam int LONGEST = $longest;"
close $file

# Cut chain 1 in the middle, on this copy only, to show that the
# simulation catches a broken chain.
if {$damage eq "chain"} {
  set victim [lindex $middle_flops [expr {min(1, $chain_count - 1)}]]
  if {$victim eq ""} {
    error "scan: chain 1 has no flop of $top to cut"
  }
  [$victim findITerm SI] disconnect
  puts "scan: damage, SI of [$victim getName] disconnected"
} elseif {$damage ne ""} {
  error "scan: unknown damage $damage"
}

# drop the physical-only cells, which have no simulation model
set removed 0
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan: $removed physical-only cells left out of the netlist"

write_verilog $out_dir/netlist_raw.v

# Connect the testbench to the ports. Clock inputs take the shift clock,
# scan_en is held high, and every other input is tied low.
set file [open $out_dir/dut.svh w]
set connections {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regsub {\[\d+\]$} $name {} port
  if {[dict exists $connections $port]} continue
  if {$port eq "scan_in" || $port eq "scan_out"} {
    dict set connections $port $port
  } elseif {$port eq "scan_en"} {
    dict set connections $port "1'b1"
  } elseif {[$bterm getIoType] eq "INPUT" && [regexp {clk$} $port]} {
    dict set connections $port shift_clk
  } elseif {[$bterm getIoType] eq "INPUT"} {
    dict set connections $port "'0"
  } else {
    dict set connections $port ""
  }
}
set lines {}
dict for {port signal} $connections {
  lappend lines "  .$port\($signal\)"
}
puts $file "$top dut (\n[join $lines ",\n"]\n);"
close $file
puts "scan: longest traced chain $longest flops"
