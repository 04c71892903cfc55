#!/bin/bash
# Scan shift simulation

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "scan: $*"
  echo "scan: FAIL"
  exit 1
}

usage() {
  echo "usage: tests/scan_shift.sh dre_tile|dre DATABASE"
  echo "  TILE_DB=FILE    tile database whose netlist the top uses (build/dre_tile/final.odb)"
  echo "  DAMAGE=chain    cut chain 1 in the netlist, which must then fail"
  echo "  SCAN_BUILD=DIR  work folder (build/tests/scan_shift)"
  fail "$1"
}

level=${1:-}
database=${2:-}
[[ $level == dre_tile || $level == dre ]] || usage "level must be dre_tile or dre, not '$level'"
[[ -f $database ]] || fail "no database '$database'"

for tool in openroad iverilog vvp stdbuf; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# require the Icarus release that the project uses
version=$(iverilog -V 2>&1 | sed -nE '1s/.*version ([0-9]+).*/\1/p')
((${version:-0} >= 13)) || fail "Icarus Verilog 13 or later needed, found '$(iverilog -V 2>&1 | head -n 1)'"

out=${SCAN_BUILD:-build/tests/scan_shift}/$level
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# write a netlist and trace the chains of one database
write_netlist() {
  local database=$1 directory=$2 block_chains=${3:-}
  mkdir -p "$directory"
  echo "scan: writing the netlist of $database"
  SCAN_DB=$database SCAN_OUT=$directory BLOCK_CHAINS=$block_chains \
    openroad -no_init -no_splash -exit tests/scan/netlist.tcl >"$directory/netlist.log" 2>&1 \
    || { cat "$directory/netlist.log"; fail "netlist of $database not written"; }
  grep '^scan:' "$directory/netlist.log"

  # The kit models only the RVT flavor, and the others share its function.
  sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$directory/netlist_raw.v" >"$directory/netlist.v"
}

# write the tile first at the top, since its chains join the top's
sources=()
if [[ $level == dre ]]; then
  tile_db=${TILE_DB:-build/dre_tile/final.odb}
  [[ -f $tile_db ]] || fail "no tile database '$tile_db'"
  DAMAGE= write_netlist "$tile_db" "$out/dre_tile"
  write_netlist "$database" "$out/dre" "$out/dre_tile/chains.txt"
  sources+=(rtl/sim/fakeram_256x128.sv "$out/dre_tile/netlist.v" "$out/dre/netlist.v")
else
  write_netlist "$database" "$out/dre_tile"
  sources+=("$out/dre_tile/netlist.v")
fi

tests/scan/kit_models.sh "$out/kit_cells.v" || fail "no kit cell models"

# compile
echo "scan: compiling with Icarus Verilog"
iverilog -g2012 -I "$out/$level" -o "$out/scan.vvp" -s scan_tb \
  tests/scan/scan_tb.sv tests/scan/flop_delay.sv "$out/kit_cells.v" "${sources[@]}" >"$out/compile.log" 2>&1
status=$?
cat "$out/compile.log"
((status == 0)) || fail "compile failed"

# shift
echo "scan: simulating"
stdbuf -oL vvp -n "$out/scan.vvp" | tee "$out/sim.log"
echo "scan: $((SECONDS - start)) s"
grep -q '^scan: PASS' "$out/sim.log" || fail "a chain does not shift, see $out/sim.log"
echo "scan: PASS"
