#!/bin/bash
# Hand-off view checks

set -u
cd "$(dirname "$0")/.."
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
top=${VIEWS_TOP_OUT:-build/dre/views}
tile=${VIEWS_TILE_OUT:-build/dre_tile/handoff}
tile_libs=${VIEWS_TILE_LIBS:-build/dre_tile/views}
report=${VIEWS_REPORT:-runs/reports/dre/views.txt}
scratch=${CHECK_VIEWS_BUILD:-build/tests/views}
passed=0
failed=0

# Print one problem of a view set and count it.
problems=0
problem() {
  echo "    $1"
  problems=$((problems + 1))
}

# signal pins of a LEF macro, one a line
lef_signals() {
  awk '/^  PIN /{pin=$2} /USE SIGNAL/{print pin}' "$1" | sort
}

# signal pins of a Liberty view, one a line, buses as their bits
lib_pins() {
  grep -oP '^\s*pin\("\K[^"]+' "$1" | grep -vxE 'VDD|VSS' | sort
}

# Check the top's views, the tile's hand-off and the Liberty report.
check() {
  local top=$1 tile=$2 tile_libs=$3 report=$4
  problems=0

  # files present
  for file in dre.lef dre.v dre.gds dre_ss.lib dre_tt.lib dre_ff.lib dre_ss.spef dre_tt.spef dre_ff.spef \
      dre_func.sdc dre_shift.sdc; do
    [ -s "$top/$file" ] || problem "top: $file missing or empty"
  done
  for file in dre_tile.gds dre_tile_ss.spef dre_tile_tt.spef dre_tile_ff.spef dre_tile_func.sdc dre_tile_shift.sdc; do
    [ -s "$tile/$file" ] || problem "tile: $file missing or empty"
  done
  for file in dre_tile.lef dre_tile.v dre_tile_ss.lib dre_tile_tt.lib dre_tile_ff.lib; do
    [ -s "$tile_libs/$file" ] || problem "tile: $file missing or empty"
  done
  if ((problems)); then
    return 1
  fi

  # abstract: every signal pin on a layer, supplies on M9, obstructions
  grep -q '^MACRO dre$' "$top/dre.lef" || problem "dre.lef: no MACRO dre"
  local signals=$(lef_signals "$top/dre.lef" | wc -l)
  [ "$signals" -gt 0 ] || problem "dre.lef: no signal pin"
  local unlayered=$(awk '/^  PIN /{pin=$2; layer=0} /LAYER/{layer=1} /^  END /{if (pin != "" && !layer) print pin; pin=""}' \
    "$top/dre.lef" | wc -l)
  [ "$unlayered" -eq 0 ] || problem "dre.lef: $unlayered pins without a layer"
  for supply in "VDD POWER" "VSS GROUND"; do
    set -- $supply
    awk -v pin="$1" -v use="$2" '/^  PIN /{inside=($2 == pin)} /^  OBS/{inside=0} inside && $0 ~ "USE " use {used=1} inside && /LAYER M9/{m9=1}
      END {exit !(used && m9)}' "$top/dre.lef" || problem "dre.lef: no $1 pin of use $2 on M9"
  done
  grep -q '^  OBS' "$top/dre.lef" || problem "dre.lef: no obstructions"

  # Liberty: one library per corner, the same pins as the abstract, both clocks
  for corner in ss tt ff; do
    local lib=$top/dre_$corner.lib
    grep -q "^library (dre_$corner)" "$lib" || problem "dre_$corner.lib: library is not dre_$corner"
    local missing=$(comm -3 <(lef_signals "$top/dre.lef") <(lib_pins "$lib") | wc -l)
    [ "$missing" -eq 0 ] || problem "dre_$corner.lib: $missing pins differ from dre.lef"
    for clock in clk cfg_clk; do
      grep -A3 "pin(\"$clock\")" "$lib" | grep -q 'clock : true' || problem "dre_$corner.lib: $clock is no clock"
    done
    # the latest clock sink no earlier than the earliest, for each edge
    for clock in clk cfg_clk; do
      local paths=$(awk -v pin="pin(\"$clock\")" '
        index($0, pin) {inside=1; next}
        inside && /^    (pin|bus)\(/ {inside=0}
        inside && /timing_type : (min|max)_clock_tree_path/ {side=($0 ~ /min_/) ? "min" : "max"}
        inside && side && /cell_(rise|fall)/ {edge=($0 ~ /rise/) ? "rise" : "fall"}
        inside && side && edge && /values\(/ {gsub(/[^0-9.]/, ""); print side, edge, $0; edge=""}' "$lib")
      for edge in rise fall; do
        local early=$(awk -v edge=$edge '$1 == "min" && $2 == edge {print $3}' <<<"$paths")
        local late=$(awk -v edge=$edge '$1 == "max" && $2 == edge {print $3}' <<<"$paths")
        if [ -z "$early" ] || [ -z "$late" ]; then
          problem "dre_$corner.lib: $clock has no $edge clock tree paths"
        elif ! awk -v early="$early" -v late="$late" 'BEGIN {exit !(late >= early)}'; then
          problem "dre_$corner.lib: $clock max clock tree path of a $edge edge ($late) below its min ($early)"
        fi
      done
    done
    local tile_lib=$tile_libs/dre_tile_$corner.lib
    missing=$(comm -3 <(lef_signals "$tile_libs/dre_tile.lef") <(lib_pins "$tile_lib") | wc -l)
    [ "$missing" -eq 0 ] || problem "dre_tile_$corner.lib: $missing pins differ from dre_tile.lef"
  done

  # abstract and Liberty read back in OpenROAD
  local readback
  readback=$(TOP_VIEWS=$top openroad -no_init -no_splash -exit /dev/stdin 2>&1 <<'EOF'
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(TOP_VIEWS)/dre.lef
foreach corner {ss tt ff} {
  read_liberty $::env(TOP_VIEWS)/dre_$corner.lib
}
puts "readback: [llength [[[ord::get_db] findMaster dre] getMTerms]] pins, [llength [get_lib_cells */dre]] libraries"

# time a wrapper around the block through the SS view, as an SoC would
set buses {}
foreach pin [get_lib_pins dre_ss/dre/*] {
  set name [get_property $pin name]
  set direction [get_property $pin direction]
  if {$direction ni {input output}} continue
  set bus [regsub {\[\d+\]$} $name {}]
  set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : -1}]
  if {![dict exists $buses $bus] || $bit > [lindex [dict get $buses $bus] 1]} {
    dict set buses $bus [list $direction $bit]
  }
}
set wrapper [file tempfile path .v]
puts $wrapper "module wrapper([join [dict keys $buses] {, }]);"
dict for {bus shape} $buses {
  lassign $shape direction high
  puts $wrapper "  $direction [expr {$high >= 0 ? "\[$high:0\] " : ""}]$bus;"
}
puts $wrapper "  dre u_dre([join [lmap bus [dict keys $buses] { format ".%s(%s)" $bus $bus }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_verilog $path
file delete $path
link_design wrapper
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 420 [get_ports out_ready]
set_output_delay -clock clk 610 [get_ports out_valid]
foreach {kind arguments} {setup {-from out_ready} output {-to out_valid}} {
  set end [lindex [find_timing_paths {*}$arguments -path_delay max] 0]
  if {$end ne "" && [$end is_check] == ($kind eq "setup")} {
    puts "wrapper: $kind timed"
  }
}
EOF
  )
  local expected=$(grep -c '^  PIN ' "$top/dre.lef")
  grep -q "^readback: $expected pins, 3 libraries$" <<<"$readback" ||
    problem "OpenROAD did not read dre.lef and the three Liberty files: $(grep -m1 -E 'ERROR|Error' <<<"$readback")"
  for kind in setup output; do
    grep -q "^wrapper: $kind timed$" <<<"$readback" || problem "a wrapper around dre_ss.lib has no $kind path"
  done

  # netlists without taps and fill
  grep -q '^module dre (' "$top/dre.v" || problem "dre.v: no module dre"
  local physical=$(grep -cE '^\s*(TAPCELL|FILLER|DECAP)' "$top/dre.v")
  [ "$physical" -eq 0 ] || problem "dre.v: $physical physical-only cells"
  physical=$(grep -cE '^\s*(TAPCELL|FILLER|DECAP)' "$tile_libs/dre_tile.v")
  [ "$physical" -eq 0 ] || problem "dre_tile.v: $physical physical-only cells"

  # one SPEF under every corner's name, and the committed constraints
  for corner in tt ff; do
    cmp -s "$top/dre_ss.spef" "$top/dre_$corner.spef" || problem "dre_$corner.spef differs from dre_ss.spef"
    cmp -s "$tile/dre_tile_ss.spef" "$tile/dre_tile_$corner.spef" || problem "dre_tile_$corner.spef differs from dre_tile_ss.spef"
  done
  grep -q '^\*DESIGN "dre"' "$top/dre_ss.spef" || problem "dre_ss.spef: design is not dre"
  grep -q '^\*DESIGN "dre_tile"' "$tile/dre_tile_ss.spef" || problem "dre_tile_ss.spef: design is not dre_tile"
  for mode in func shift; do
    cmp -s "sdc/dre_$mode.sdc" "$top/dre_$mode.sdc" || problem "dre_$mode.sdc differs from sdc/dre_$mode.sdc"
    cmp -s "sdc/dre_tile_$mode.sdc" "$tile/dre_tile_$mode.sdc" || problem "dre_tile_$mode.sdc differs from sdc/dre_tile_$mode.sdc"
  done

  # The views leave OCV out, so without it each arc must match the full
  # design. Two picoseconds allow for the report's rounding and slews.
  head -n 1 "$report" | grep -q '^Generated by flow/top/views.tcl' || problem "$report: no generator line"
  for corner in SS TT FF; do
    local within=$(grep -oP "^Optimism of the view at $corner .*without OCV within \K[0-9.]+" "$report")
    if [ -z "$within" ]; then
      problem "$report: no summary at $corner"
    elif ! awk -v within="$within" 'BEGIN {exit !(within <= 2.0)}'; then
      problem "$report: view $within ps off the full design without OCV at $corner"
    fi
  done
  ((problems == 0))
}

# Run the check and compare its outcome with the expected one. A damaged
# set must fail with the problem that the damage aims at.
run() {
  local expect=$1 name=$2 aim=$3
  shift 3
  echo "check_views: $name ..."
  local output
  output=$(check "$@")
  local status=$?
  [ -n "$output" ] && echo "$output"
  local outcome=pass
  if ((status)); then
    outcome=fail
    [ -n "$aim" ] && ! grep -qE "$aim" <<<"$output" && outcome="fail on another problem"
  fi
  if [ "$outcome" = "$expect" ]; then
    passed=$((passed + 1))
    echo "check_views: $name passed (expected $expect)"
  else
    failed=$((failed + 1))
    echo "check_views: $name FAILED (expected $expect, got $outcome)"
  fi
}

run pass views "" "$top" "$tile" "$tile_libs" "$report"

# Damage a copy of the small files, one fault at a time. The large files
# are linked.
damage() {
  local name=$1
  rm -rf "$scratch/$name"
  mkdir -p "$scratch/$name/top" "$scratch/$name/tile" "$scratch/$name/tile_libs"
  for file in "$top"/*; do ln -s "$(realpath "$file")" "$scratch/$name/top/"; done
  for file in "$tile"/*; do ln -s "$(realpath "$file")" "$scratch/$name/tile/"; done
  for file in "$tile_libs"/*; do ln -s "$(realpath "$file")" "$scratch/$name/tile_libs/"; done
  cp "$report" "$scratch/$name/report.txt"
}

# replace a linked file by an edited copy
edit() {
  local file=$1 script=$2
  sed -e "$script" "$(realpath "$file")" >"$file.new" && rm "$file" && mv "$file.new" "$file"
}

damage no_vdd
edit "$scratch/no_vdd/top/dre.lef" '/^  PIN VDD/,/^  END VDD/d'
run fail no_vdd 'no VDD pin' "$scratch/no_vdd/top" "$scratch/no_vdd/tile" "$scratch/no_vdd/tile_libs" "$scratch/no_vdd/report.txt"

damage lost_pin
edit "$scratch/lost_pin/top/dre_tt.lib" 's/pin("out_valid")/pin("out_valid_lost")/'
run fail lost_pin 'dre_tt.lib: [0-9]+ pins differ' "$scratch/lost_pin/top" "$scratch/lost_pin/tile" "$scratch/lost_pin/tile_libs" \
  "$scratch/lost_pin/report.txt"

damage filled
edit "$scratch/filled/top/dre.v" '0,/^endmodule/s/^endmodule/ FILLER_ASAP7_75t_L FILLER_1 ();\nendmodule/'
run fail filled 'dre.v: 1 physical-only' "$scratch/filled/top" "$scratch/filled/tile" "$scratch/filled/tile_libs" "$scratch/filled/report.txt"

damage corner_spef
rm "$scratch/corner_spef/top/dre_ff.spef"
head -c 100000 "$top/dre_ss.spef" >"$scratch/corner_spef/top/dre_ff.spef"
run fail corner_spef 'dre_ff.spef differs' "$scratch/corner_spef/top" "$scratch/corner_spef/tile" "$scratch/corner_spef/tile_libs" \
  "$scratch/corner_spef/report.txt"

damage cut_lib
rm "$scratch/cut_lib/top/dre_ff.lib"
head -n 400 "$top/dre_ff.lib" >"$scratch/cut_lib/top/dre_ff.lib"
run fail cut_lib 'OpenROAD did not read' "$scratch/cut_lib/top" "$scratch/cut_lib/tile" "$scratch/cut_lib/tile_libs" \
  "$scratch/cut_lib/report.txt"

damage lost_arc
edit "$scratch/lost_arc/top/dre_ss.lib" '/pin("out_ready")/,/pin("out_valid")/s/related_pin : "clk"/related_pin : "cfg_clk"/'
run fail lost_arc 'no setup path' "$scratch/lost_arc/top" "$scratch/lost_arc/tile" "$scratch/lost_arc/tile_libs" \
  "$scratch/lost_arc/report.txt"

damage tree_order
edit "$scratch/tree_order/top/dre_ss.lib" '/pin("clk")/,/pin("/{/max_clock_tree_path/,/cell_fall/s/values("[0-9.]*")/values("278.96005")/}'
run fail tree_order 'clk max clock tree path of a rise edge' "$scratch/tree_order/top" "$scratch/tree_order/tile" \
  "$scratch/tree_order/tile_libs" "$scratch/tree_order/report.txt"

damage off_view
edit "$scratch/off_view/report.txt" 's/^\(Optimism of the view at TT .*without OCV within \)[0-9.]*/\125.3/'
run fail off_view 'view 25.3 ps off' "$scratch/off_view/top" "$scratch/off_view/tile" "$scratch/off_view/tile_libs" \
  "$scratch/off_view/report.txt"

echo "$passed passed, $failed failed"
((failed == 0))
