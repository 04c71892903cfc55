#!/bin/bash
# Bank read timing in every tile

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "bank_reads: $*"
  echo "bank_reads: FAIL"
  exit 1
}

if (($#)); then
  echo "usage: tb/bank_reads.sh"
  echo "  TESTS=\"workload ...\"   bench tests to run (workload random stall banks reset)"
  echo "  BANK_READS_BUILD=DIR   work folder (build/tests/bank_reads)"
  echo "  THREADS=N              build threads (4)"
  fail "no arguments expected"
fi

command -v verilator >/dev/null || fail "verilator not found"
out=${BANK_READS_BUILD:-build/tests/bank_reads}
tests=${TESTS:-workload random stall banks reset}
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# the bench with the monitors bound into every tile and SRAM
sources=(rtl/dre_pkg.sv)
for file in rtl/*.sv; do
  [[ $(basename "$file") == dre_pkg.sv ]] || sources+=("$file")
done
sources+=(rtl/sim/fakeram_256x128.sv tests/reset_x/icg_model.sv)
sources+=(tb/dre_tb_model.sv tb/dre_tb_board.sv tb/dre_tb.sv tb/dre_tb_bank_reads.sv)

echo "bank_reads: compiling with Verilator"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${THREADS:-4}" \
  --x-initial unique --x-assign unique --top-module dre_tb -Mdir "$out/obj" -o bench \
  "${sources[@]}" >"$out/compile.log" 2>&1 || fail "compile failed, see $out/compile.log"

# run the bench tests, each must pass with every read judged
seed=0
for test in $tests; do
  seed=$((seed + 1))
  log=$out/$test.log
  "$out/obj/bench" +test=$test +seed=$seed +period_ns=0.941 >"$log" 2>&1
  grep -q "BENCH FAIL" "$log" && fail "$test: $(grep -m 1 'BENCH FAIL' "$log")"
  [[ $(tail -n 20 "$log" | grep -c '^BENCH PASS') == 1 ]] || fail "$test: no BENCH PASS, see $log"
  summary=$(grep -m 1 "bank reads captured" "$log") || fail "$test: no bank read was judged"
  echo "bank_reads: $test, ${summary#bench: }"
done

# the same check must fail when it sees the capture register one cycle late
log=$out/late_view.log
"$out/obj/bench" +test=workload +period_ns=0.941 +bank_view_delay=1 >"$log" 2>&1
grep -q "reached the capture register after 4 cycles, not 3" "$log" || fail "a late capture register was not caught, see $log"
echo "bank_reads: late view caught, $(grep -m 1 'BENCH FAIL' "$log")"

echo "bank_reads: $((SECONDS - start)) s"
echo "bank_reads: PASS"
