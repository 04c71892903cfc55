# Top-level power grid

source [file dirname [info script]]/setup.tcl
read_db $build/floorplan.odb
apply_design_settings

# connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid: rails on M1 and M2, straps on M5 and M6
# between the macros, M7 across the whole core, M8 and M9 on top. M5 and M7
# are on a 5.4 um pitch, as in the tile, so that every 12 um channel between
# SRAMs gets two M5 straps of each rail; at 10.8 um the rails carried the
# channel's current up to 8 um to its one strap. M8 is on a 12.5 um pitch,
# which took the worst drop on VSS from 2.5% to 1.5% in trials on the R08
# layout.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 6.25
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 11.7 -starts_with POWER

# Space the cuts above M6 to the deck's via spacing. The generated via
# arrays put V6 cuts 34 nm apart and V8 cuts too close for the GDS check.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The tiles bring their own M6 straps as supply pins. The core grid's M7
# straps cross them, so the tile grid only adds the M6 to M7 vias.
define_pdn_grid -name tile -macro -cells dre_tile -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

# The SRAM supply pins are M4 rails along the macro. Strap them on M5 and
# M6 and join those to the core grid's M7.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Supply model for the drop analysis: the SoC's bump array above the block
# has VDD and VSS bumps of 16 um on a 50 um pitch per rail, each feeding the
# M9 straps under it. VDD straps are centred 11.7 um plus multiples of 50 um
# from the core's left edge and VSS straps 25 um further right, so every
# bump column lands on one strap of its own rail.

# Check connectivity without terminals, because the supply enters through
# the bumps, which exist only in the drop analysis.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# save
write_db $build/pdn.odb
