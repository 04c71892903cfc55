#!/bin/bash
# Timing report checks

set -u
cd "$(dirname "$0")/.."
out=${CHECK_BUILD:-build/tests/timing_reports}
threads=${THREADS:-2}
tile_db=${TILE_REPORT_DB:-build/dre_tile/final.odb}
tile_spef=${TILE_REPORT_SPEF-build/dre_tile/final.spef}
top_db=${TOP_REPORT_DB:-build/dre/final.odb}
top_spef=${TOP_REPORT_SPEF-build/dre/final.spef}
views=${TILE_VIEWS:-build/dre_tile/views}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export LIB_DIR=${LIB_DIR:-$PLATFORM_DIR/lib/NLDM}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# run one report into the work folder: name, script, level, database, SPEF, damage
report() {
  local name=$1 script=$2 level=$3 database=$4 spef=$5 damage=$6
  local sdc=sdc/dre_tile_func.sdc
  [[ $level == top ]] && sdc=sdc/dre_func.sdc
  env REPORT_LEVEL="$level" REPORT_DB="$database" REPORT_SPEF="$spef" REPORT_SDC="$sdc" \
    REPORT_OUT="$out/$name.txt" REPORT_WORK="$out" DAMAGE="$damage" \
    TOP_BUILD="$out" TOP_THREADS="$threads" TOP_TILE_LEF="$views/dre_tile.lef" \
    TOP_TILE_LIB="$views/dre_tile_ss.lib" TOP_TILE_FAST_LIB="$views/dre_tile_ff.lib" \
    openroad -no_init -no_splash -threads "$threads" -exit "flow/reports/$script" >"$out/$name.log" 2>&1
}

# count one result and show the log of a surprise
result() {
  local name=$1 ok=$2 text=$3
  if ((ok)); then
    passed=$((passed + 1))
    echo "timing reports: $name passed ($text)"
  else
    failed=$((failed + 1))
    echo "timing reports: $name FAILED ($text), last lines of $out/$name.log:"
    tail -n 8 "$out/$name.log" | sed 's/^/    /'
  fi
}

# A good run must exit 0 and write a report that names its script and
# database on the first line and holds the given section.
good() {
  local name=$1 script=$2 level=$3 database=$4 spef=$5 section=$6
  echo "timing reports: $name ..."
  report "$name" "$script" "$level" "$database" "$spef" ""
  local status=$?
  if ((status)); then
    result "$name" 0 "exit status $status"
  elif [[ $(head -n 1 "$out/$name.txt") != "Report of flow/reports/$script on $database" ]]; then
    result "$name" 0 "first line is '$(head -n 1 "$out/$name.txt")'"
  elif ! grep -q "$section" "$out/$name.txt"; then
    result "$name" 0 "no line matches '$section'"
  else
    result "$name" 1 "report $out/$name.txt"
  fi
}

# A damaged run must exit non-zero for the expected reason.
bad() {
  local name=$1 script=$2 level=$3 database=$4 spef=$5 damage=$6 reason=$7
  echo "timing reports: $name ..."
  if report "$name" "$script" "$level" "$database" "$spef" "$damage"; then
    result "$name" 0 "damage $damage passed"
  elif ! grep -q "$reason" "$out/$name.log"; then
    result "$name" 0 "failed, but without '$reason'"
  else
    result "$name" 1 "failed with '$reason'"
  fi
}

# tile clock tree
good tile_clock clock_report.tcl tile "$tile_db" "$tile_spef" '^Tree targets'
bad tile_clock_no_spef clock_report.tcl tile "$tile_db" "$tile_spef" no_spef 'clock_report: no SPEF at'
bad tile_clock_stopped clock_report.tcl tile "$tile_db" "$tile_spef" stopped_clock 'clock_report: no clock reaches a register'

# tile register file
good tile_rf rf_report.tcl tile "$tile_db" "$tile_spef" '^hold  *ff  *-*[0-9]'
bad tile_rf_no_spef rf_report.tcl tile "$tile_db" "$tile_spef" no_spef 'rf_report: no SPEF at'
bad tile_rf_empty_pattern rf_report.tcl tile "$tile_db" "$tile_spef" empty_pattern 'rf_report: no cell matches'
bad tile_rf_moved_register rf_report.tcl tile "$tile_db" "$tile_spef" moved_register 'rf_report: register file cells outside the fence: 1 '

# top clock tree
good top_clock clock_report.tcl top "$top_db" "$top_spef" '^SRAM lead'
bad top_clock_no_spef clock_report.tcl top "$top_db" "$top_spef" no_spef 'clock_report: no SPEF at'
bad top_clock_sram_off clock_report.tcl top "$top_db" "$top_spef" sram_clock_off 'clock_report: no clock arrives at the srams'

echo "$passed passed, $failed failed"
((failed == 0))
