#!/bin/bash
# Sign-off of both levels, the ECO level and the own checks
#
# The sign-off command runs at each level, the tile first, since the top's
# levels check reads the tile's report, and then at the ECO level, the
# released top with the BLOCKS register (flow/eco). The own checks read the
# same final databases and write only their own reports, so they run beside
# it; the integration notes, which read the sign-off reports, are written
# after it.
# SIGNOFF_RECORD=1 (the default) writes the figures to runs/signoff.csv.
# RELEASE=1 adds a run with the release bars at each level, each in its own
# folder, once the recorded runs have passed.

set -u
cd "$(dirname "$0")/.."
jobs=${THREADS:-8}
status=build/signoff/steps.txt
flags=()
if [[ ${SIGNOFF_RECORD:-1} == 1 ]]; then
  flags+=(--record)
fi
mkdir -p build/signoff
: > "$status"

# run one step and keep going, so that every report is written
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: $name ..."
  if "$@"; then
    echo "signoff: $name done ($((SECONDS - start)) s)"
    echo "$name passed $((SECONDS - start))" >> "$status"
  else
    echo "signoff: $name FAILED ($((SECONDS - start)) s)"
    echo "$name FAILED $((SECONDS - start))" >> "$status"
  fi
}

# one signoff run, which passes only with the verdict SIGNOFF PASS; its
# output stands in build/signoff/LABEL.log beside the emptied folder OUT
judge() {
  local label=$1 out=$2
  shift 2
  set -o pipefail
  signoff run "$@" --out "$out" 2>&1 | tee "build/signoff/$label.log" || return 1
  tail -n 1 "build/signoff/$label.log" | grep -q '^SIGNOFF PASS'
}

signoff_runs() {
  step signoff_tile judge dre_tile build/signoff/dre_tile signoff/dre_tile.toml -j "$jobs" "${flags[@]}"
  step signoff_top judge dre build/signoff/dre signoff/dre.toml -j "$jobs" "${flags[@]}"
  step signoff_eco judge dre_blocks build/signoff/dre_blocks signoff/dre_blocks.toml -j "$jobs" "${flags[@]}"
}

# the sign-off command in the background, its output in a log of its own
signoff_runs > build/signoff/signoff_runs.log 2>&1 &
runs=$!

# own checks on the final databases and netlists
step scan_tile tests/scan_shift.sh dre_tile build/dre_tile/final.odb
step scan_top tests/scan_shift.sh dre build/dre/final.odb
step reset_x env NETLIST="build/dre/final.v build/dre_tile/final.v" tests/reset_x.sh
step reports_layout make reports-layout
step reports_timing make reports-timing
step reports_flat make reports-flat
step views make views
step check_views tests/check_views.sh

# the same own checks on the ECO level's layout (flow/eco), whose tile is
# the released one
step scan_eco env SCAN_BUILD=build/tests/scan_shift_eco tests/scan_shift.sh dre build/eco/dre/final.odb
step reset_x_eco env NETLIST="build/eco/dre/final.v build/dre_tile/final.v" tests/reset_x.sh
step eco_reports_layout make eco-reports-layout
step eco_reports_flat make eco-reports-flat
step eco_views make eco-views
step eco_check_views make eco-check-views

wait "$runs"
echo "signoff: output of the sign-off runs (build/signoff/signoff_runs.log), verdicts:"
grep -E '^signoff: |^SIGNOFF ' build/signoff/signoff_runs.log

# the integration notes read the sign-off reports, so they come after them
step integration_doc make integration-doc

# the release bars, once both recorded runs have passed; the top's levels
# check reads the tile's report in build/signoff/dre_tile
if [[ ${RELEASE:-0} == 1 ]]; then
  if grep -q FAILED "$status"; then
    echo "signoff: release runs not started, a step failed"
    echo "release FAILED 0" >> "$status"
  else
    # side by side: the top's run reads the recorded tile report, not this one
    mkdir -p build/signoff/release
    step release_tile judge release_dre_tile build/signoff/release/dre_tile signoff/dre_tile.toml -j "$jobs" --release \
      > build/signoff/release_tile_step.log 2>&1 &
    release_tile=$!
    step release_top judge release_dre build/signoff/release/dre signoff/dre.toml -j "$jobs" --release
    step release_eco judge release_dre_blocks build/signoff/release/dre_blocks signoff/dre_blocks.toml -j "$jobs" --release
    wait "$release_tile"
    cat build/signoff/release_tile_step.log
  fi
fi

failed=$(awk '$2 == "FAILED" {print $1}' "$status" | tr '\n' ' ')
if [[ -n $failed ]]; then
  echo "signoff: failed: $failed"
  exit 1
fi
echo "signoff: every step passed"
