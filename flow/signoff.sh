#!/bin/bash
# Builds and sign-off of the tile and the top, with the own checks
#
# The builds run one after another: the tile to its views, then the top to
# its final database. The tile's sign-off run and own checks start as soon
# as its views are written and run beside the top's build, on CPUs 8 to 14
# (SIDE_CPUS), since the top's OpenROAD sessions hold CPUs 0 to 7. The top's
# run and checks take every core. The top's levels check reads the tile's
# report in build/signoff/dre_tile, so it starts after the tile's run. The
# integration notes, which read the sign-off reports, are written last.
#
# make signoff: signoff run --record at each level. SIGNOFF_RECORD=0 leaves
# runs/signoff.csv as it is. The recorded runs take turns on a lock, since
# each one rewrites that file.
# make release (RELEASE=1): signoff run --release at each level instead,
# judged against the figures that runs/signoff.csv holds.
# Every run writes build/signoff/LEVEL, and its output build/signoff/LEVEL.log.
# Both levels' views write the tile's hand-off views too, so they take turns.

set -u
cd "$(dirname "$0")/.."
jobs=${THREADS:-8}
side_cpus=${SIDE_CPUS:-8-14}
status=build/signoff/steps.txt
flags=()
lock=()
if [[ ${RELEASE:-0} == 1 ]]; then
  flags+=(--release)
elif [[ ${SIGNOFF_RECORD:-1} == 1 ]]; then
  flags+=(--record)
  lock=(flock build/signoff/record.lock)
fi
mkdir -p build/signoff
: > "$status"
start=$SECONDS

# run one step; its result goes to the status file and its return value
step() {
  local name=$1
  shift
  local begin=$SECONDS
  echo "signoff: $name ... (at $((begin - start)) s)"
  if "$@"; then
    echo "signoff: $name done ($((SECONDS - begin)) s)"
    echo "$name passed $((SECONDS - begin))" >> "$status"
    return 0
  fi
  echo "signoff: $name FAILED ($((SECONDS - begin)) s)"
  echo "$name FAILED $((SECONDS - begin))" >> "$status"
  return 1
}

# one signoff run, which passes only with the verdict SIGNOFF PASS; its
# output stands in build/signoff/LEVEL.log beside the emptied folder
judge() {
  local level=$1 config=$2
  set -o pipefail
  "${lock[@]}" signoff run "$config" --out "build/signoff/$level" -j "$jobs" "${flags[@]}" \
    > "build/signoff/$level.log" 2>&1 || { tail -n 3 "build/signoff/$level.log"; return 1; }
  tail -n 1 "build/signoff/$level.log"
  tail -n 1 "build/signoff/$level.log" | grep -q '^SIGNOFF PASS'
}

# beside a build, on the cores that it leaves free: pins the calling
# subshell, whose children inherit the set
side() {
  taskset -cp "$side_cpus" "$BASHPID" > /dev/null
}

# the list of failed steps, and the exit status
finish() {
  local failed
  failed=$(awk '$2 == "FAILED" {print $1}' "$status" | tr '\n' ' ')
  echo "signoff: $(awk '$2 == "passed"' "$status" | wc -l) steps passed in $((SECONDS - start)) s"
  if [[ -n $failed ]]; then
    echo "signoff: failed: $failed"
    exit 1
  fi
  echo "signoff: every step passed"
  exit 0
}

# a build that everything after it needs: stop when it fails
build() {
  if ! step "$@"; then
    echo "signoff: waiting for the steps already started"
    wait
    finish
  fi
}

lanes=()

# the tile
build tile_build make --no-print-directory tile-views
( side; step signoff_tile judge dre_tile signoff/dre_tile.toml ) &
tile_run=$!
( side; step scan_tile tests/scan_shift.sh dre_tile build/dre_tile/final.odb ) &
lanes+=($!)

# the top, and its run once the tile's has written its report
build top_build make --no-print-directory top-final
wait "$tile_run"
( step signoff_top judge dre signoff/dre.toml ) &
lanes+=($!)
(
  step scan_top tests/scan_shift.sh dre build/dre/final.odb
  step reset_x env NETLIST="build/dre/final.v build/dre_tile/final.v" tests/reset_x.sh
  step reports_layout make --no-print-directory reports-layout
  step reports_timing make --no-print-directory reports-timing
  step reports_flat make --no-print-directory reports-flat
  step views flock build/signoff/views.lock make --no-print-directory views
  step check_views tests/check_views.sh
) &
lanes+=($!)

wait "${lanes[@]}"
echo "signoff: verdicts"
for level in dre_tile dre; do
  echo "  $level: $(tail -n 1 "build/signoff/$level.log" 2>/dev/null || echo 'no log')"
done

# the integration notes read the sign-off reports, so they come after them
step integration_doc make --no-print-directory integration-doc
finish
