# Top-level synthesis

yosys -import

set lib_dir $::env(LIB_DIR)
set out_dir $::env(TOP_BUILD)
set period $::env(TOP_PERIOD_PS)

# gather the LVT SS libraries
set lvt_libs {}
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  lappend lvt_libs $lib_dir/asap7sc7p5t_$group
}
set liberty_args {}
foreach lib $lvt_libs {
  lappend liberty_args -liberty $lib
}

# keep the fractional drive strengths out of logic mapping
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7*} {
  lappend dont_use -dont_use $pattern
}

# load the cells and the SRAM as black boxes
foreach lib $lvt_libs {
  read_liberty -lib $lib
}
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty -lib $lib_dir/fakeram_256x128.lib

# Read the RTL with the tile as a black box, because the tile is hardened
# once and placed eight times from its own views.
read_slang --top dre --blackboxed-module dre_tile {*}$::env(TOP_RTL)
hierarchy -check -top dre

# elaborate and optimize
synth -top dre -flatten -run :fine
opt -full
synth -top dre -run fine:check -noabc

# Name registers after their RTL signals. The read registers of inferred
# memories drive only private wires, so they get names from their neighbours.
renames -wire
opt -purge
autoname {t:$_*DFF*}

# Map every flop to DFFHQNx1, which has a scan twin, with the inverter on QN
# so that each flop stores its RTL value. ABC merges most of these inverters
# into the logic behind; one stays as a cell where a flop drives an SRAM, a
# tile or a port.
set flop_map $out_dir/flop_map.v
set file [open $flop_map w]
puts $file "module \\\$_DFF_P_ (input D, input C, output Q);"
puts $file "  wire QN;"
puts $file "  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.D(D), .CLK(C), .QN(QN));"
puts $file "  assign Q = ~QN;"
puts $file "endmodule"
close $file
dfflegalize -cell {$_DFF_P_} 01
techmap -map $flop_map
simplemap
opt
setundef -zero

# map logic for the clock period
abc -D $period {*}$liberty_args {*}$dont_use
splitnets
opt_clean -purge

# tie constants
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# check and count
tee -o $out_dir/reports/synth_check.txt check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty $lib_dir/fakeram_256x128.lib

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
