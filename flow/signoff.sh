#!/bin/bash
# Sign-off of both levels and the own checks

set -u
cd "$(dirname "$0")/.."
jobs=${THREADS:-8}
failed=()

# run one step and keep going, so that every report is written
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: $name ..."
  if "$@"; then
    echo "signoff: $name done ($((SECONDS - start)) s)"
  else
    echo "signoff: $name FAILED ($((SECONDS - start)) s)"
    failed+=("$name")
  fi
}

# the sign-off command, tile first, since the top's levels check reads it
step signoff_tile signoff run signoff/dre_tile.toml -j "$jobs" --out build/signoff/dre_tile
step signoff_top signoff run signoff/dre.toml -j "$jobs" --out build/signoff/dre

# own checks on the final databases and netlists
step scan_tile tests/scan_shift.sh dre_tile build/dre_tile/final.odb
step scan_top tests/scan_shift.sh dre build/dre/final.odb
step reset_x env NETLIST="build/dre/final.v build/dre_tile/final.v" tests/reset_x.sh
step reports_layout make reports-layout
step reports_timing make reports-timing
step reports_flat make reports-flat
step views make views integration-doc
step check_views tests/check_views.sh

if ((${#failed[@]})); then
  echo "signoff: failed: ${failed[*]}"
  exit 1
fi
echo "signoff: every step passed"
