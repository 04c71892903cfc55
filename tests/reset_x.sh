#!/bin/bash
# Four-state reset simulation

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "reset_x: $*"
  echo "reset_x: FAIL"
  exit 1
}

if (($#)); then
  echo "usage: tests/reset_x.sh"
  echo "  NETLIST=\"FILE...\"  simulate netlists of dre and dre_tile instead of the RTL"
  echo "  DAMAGE=ack         remove the reset of cfg_ack in a copy of the RTL, which must then fail"
  echo "  RESET_X_BUILD=DIR  work folder (build/tests/reset_x)"
  fail "no arguments expected"
fi

for tool in iverilog vvp stdbuf; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# Icarus 12 loops on the RTL's always_comb blocks
version=$(iverilog -V 2>&1 | sed -nE '1s/.*version ([0-9]+).*/\1/p')
((${version:-0} >= 13)) || fail "Icarus Verilog 13 or later needed, found '$(iverilog -V 2>&1 | head -n 1)'"

out=${RESET_X_BUILD:-build/tests/reset_x}
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS
rtl=rtl
netlists=${NETLIST:-}
damage=${DAMAGE:-}

# damage a copy of the RTL
if [[ $damage == ack ]]; then
  rtl=$out/rtl
  cp -r rtl "$rtl"
  sed -i "/if (!cfg_rst_n)/,/end else/{/cfg_ack <= 1'b0;/d}" "$rtl/dre_cfg_port.sv"
  cmp -s rtl/dre_cfg_port.sv "$rtl/dre_cfg_port.sv" && fail "damage not applied"
  echo "reset_x: damage, cfg_ack has no reset in $rtl/dre_cfg_port.sv"
elif [[ -n $damage ]]; then
  fail "unknown damage '$damage'"
fi

# collect the design files
sources=(rtl/dre_pkg.sv)
if [[ -z $netlists ]]; then
  echo "reset_x: design from the RTL in $rtl"
  for file in "$rtl"/*.sv; do
    [[ $(basename "$file") == dre_pkg.sv ]] || sources+=("$file")
  done
  sources+=(tests/reset_x/icg_model.sv)
else
  tests/scan/kit_models.sh "$out/kit_cells.v" || fail "no kit cell models"

  # The kit models only the RVT flavor, and the others share its function.
  index=0
  for netlist in $netlists; do
    [[ -f $netlist ]] || fail "no netlist '$netlist'"
    echo "reset_x: design from the netlist $netlist"
    index=$((index + 1))
    sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$netlist" >"$out/netlist_$index.v"
    sources+=("$out/netlist_$index.v")
  done
  sources+=(tests/scan/flop_delay.sv "$out/kit_cells.v")
fi
sources+=(rtl/sim/fakeram_256x128.sv tests/reset_x/reset_x_tb.sv)

# compile
echo "reset_x: compiling with Icarus Verilog"
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb "${sources[@]}" >"$out/compile.log" 2>&1
status=$?
grep -v 'sorry: constant selects in always_\* processes' "$out/compile.log"
notes=$(grep -c 'sorry: constant selects in always_\* processes' "$out/compile.log")
((notes == 0)) || echo "reset_x: $notes constant selects make always_comb blocks sensitive to whole vectors (no change of function)"
((status == 0)) || fail "compile failed"

# simulate
echo "reset_x: simulating"
stdbuf -oL vvp -n "$out/reset_x.vvp" | tee "$out/sim.log"
echo "reset_x: $((SECONDS - start)) s"
grep -q '^reset_x: PASS' "$out/sim.log" || fail "see $out/sim.log"
echo "reset_x: PASS"
