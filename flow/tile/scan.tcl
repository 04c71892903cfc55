# Tile scan insertion
source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb
tile_read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]

# find the scan enable port
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan: no net scan_en"
}

# Replace every flop by the scan flop of the same drive, keeping its name,
# nets and fence. The two have different pins, so swapMaster refuses them.
# DFFHQx4 has no scan twin, so synthesis never maps to it.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![regexp {^DFFHQNx\d_ASAP7_75t_L$} $master_name]} {
    error "scan: [$inst getName] is a $master_name, which has no scan twin"
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $master_name -> drive]} continue
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH, SE on scan_en"

set report [open $build/reports/scan.txt w]
puts $report "scan_flops $swapped"
close $report

write_db $build/3_scan.odb
