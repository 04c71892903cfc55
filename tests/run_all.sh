#!/bin/bash
# Project test suite
#
# Runs every check that CI holds the project to and ends with the line
# "N passed, N failed". Logs go to build/tests/.

set -u
cd "$(dirname "$0")/.."
logs=build/tests
mkdir -p "$logs"
threads=${THREADS:-8}
passed=0
failed=0
failures=()

# run one check and count it
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "test: $name ..."
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "test: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "test: $name FAILED ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# expect a command to fail, for checks that must catch a bad input
fails() {
  ! "$@"
}

floorplan_check() {
  LEVEL=dre_tile ODB=build/dre_tile/5_global.odb ROUTING_SETTINGS=flow/tile/route_layers.tcl DAMAGE=${1:-} \
    openroad -exit -no_splash -no_init tests/check_floorplan.tcl
}

# model
check model python3 -m pytest -q tests/test_model.py

# locked limits
check lock signoff lock

# function and coverage at both levels, on the RTL
check signoff_tile signoff run signoff/dre_tile.toml --only lock,design,bench,coverage,mutants --out build/tests/signoff_tile -j "$threads"
check signoff_top signoff run signoff/dre.toml --only lock,design,bench,coverage,mutants --out build/tests/signoff_top -j "$threads"

# the block counter alone, through its wrap from ffff to 0000, and a
# counter that saturates, which the same bench must catch
check count_bench tests/count_bench.sh

# bank read latency in every tile, which must also catch a late capture
check bank_reads env THREADS="$threads" tb/bank_reads.sh

# the top bench on damaged copies of the RTL, where the run named for each
# damage passes on the RTL and fails on the copy; two builds side by side
check bench_damage env THREADS="$(((threads + 1) / 2))" tests/bench_damage.sh

# tile flow through global placement, with its own checks
check flow_tile make ci-tile THREADS="$threads"

# floorplan and scan targets, and the same check on damaged databases
check floorplan_tile floorplan_check
check floorplan_bad_pin fails floorplan_check pin
check floorplan_bad_fence fails floorplan_check fence
check floorplan_bad_chain fails floorplan_check chain

# scan shift through every tile chain, and the same on a cut chain
check scan_tile tests/scan_shift.sh dre_tile build/dre_tile/5_global.odb
check scan_bad_chain fails env DAMAGE=chain SCAN_BUILD=build/tests/scan_bad tests/scan_shift.sh dre_tile build/dre_tile/5_global.odb

# four-state reset simulation, and the same with a reset removed
check reset_x tests/reset_x.sh
check reset_x_bad_ack fails env DAMAGE=ack RESET_X_BUILD=build/tests/reset_x_bad tests/reset_x.sh

# constraints and taps before routing
check early_tile signoff run signoff/dre_tile.toml --early build/dre_tile/5_global.odb --out build/tests/early_tile -j "$threads"
check synth_top make top-synth THREADS="$threads"
check early_top signoff run signoff/dre.toml --early build/dre/1_synth.v --out build/tests/early_top -j "$threads"

if ((failed)); then
  echo "test: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
