#!/bin/bash
# The top bench on the RTL and on damaged copies of it
#
# Each damage is one line of the RTL changed in a copy. The bench run named
# for it must pass on the RTL and fail on the copy with the message given,
# so that the fault is seen at the ports of dre.

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "bench_damage: $*"
  echo "bench_damage: FAIL"
  exit 1
}

if (($#)); then
  echo "usage: tests/bench_damage.sh"
  echo "  DAMAGES=\"beat_count ...\"  damages to apply (all)"
  echo "  BENCH_DAMAGE_BUILD=DIR   work folder (build/tests/bench_damage)"
  echo "  THREADS=N                build threads (4)"
  fail "no arguments expected"
fi

command -v verilator >/dev/null || fail "verilator not found"
out=${BENCH_DAMAGE_BUILD:-build/tests/bench_damage}
damages=${DAMAGES:-beat_count}
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# damage: file, sed script, bench plusargs, message the bench must print
describe() {
  case $1 in
    beat_count)
      # the beat count of a tile's output keeps its value through rst_n
      file=dre_out_pack.sv
      edit="/if (reset) begin/{n;s/^\( *\)beat_count_q <= '0;/\1;/}"
      plusargs="+test=reset +seed=7"
      message="out_first is 0"
      ;;
    *)
      fail "unknown damage '$1'"
      ;;
  esac
}

# build the bench on the RTL in one folder
build() {
  local rtl=$1
  local obj=$2
  local sources=("$rtl/dre_pkg.sv")
  local file
  for file in "$rtl"/*.sv; do
    [[ $(basename "$file") == dre_pkg.sv ]] || sources+=("$file")
  done
  sources+=(rtl/sim/fakeram_256x128.sv tests/reset_x/icg_model.sv)
  sources+=(tb/dre_tb_model.sv tb/dre_tb_board.sv tb/dre_tb.sv)
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${THREADS:-4}" \
    --x-initial unique --x-assign unique --top-module dre_tb -Mdir "$obj" -o bench \
    "${sources[@]}" >"$obj.compile.log" 2>&1
}

# run one bench, 0 for BENCH PASS as its only verdict, 1 for BENCH FAIL
run() {
  local obj=$1
  local log=$2
  shift 2
  # shellcheck disable=SC2068
  "$obj/bench" $@ +period_ns=0.941 >"$log" 2>&1
  if grep -q "BENCH FAIL" "$log"; then
    return 1
  fi
  [[ $(tail -n 20 "$log" | grep -c '^BENCH PASS') == 1 ]] || return 2
  return 0
}

# make the damaged copies
for damage in $damages; do
  describe "$damage"
  mkdir -p "$out/$damage"
  cp -r rtl "$out/$damage/rtl"
  sed -i "$edit" "$out/$damage/rtl/$file"
  changed=$(diff "rtl/$file" "$out/$damage/rtl/$file" | grep -c '^>')
  ((changed == 1)) || fail "$damage: the damage changed $changed lines of $file, not 1"
  line=$(diff "rtl/$file" "$out/$damage/rtl/$file" | sed -n '1s/^\([0-9]*\)c.*/\1/p')
  echo "bench_damage: $damage, rtl/$file line $line: '$(sed -n "${line}s/^ *//p" "rtl/$file")' becomes '$(sed -n "${line}s/^ *//p" "$out/$damage/rtl/$file")'"
done

# build the RTL and every copy side by side
echo "bench_damage: compiling with Verilator"
build rtl "$out/intact" &
pids=($!)
for damage in $damages; do
  build "$out/$damage/rtl" "$out/$damage/obj" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || fail "a compile failed, see $out/*.compile.log"
done

# each damage's run passes on the RTL and fails on the copy with its message
for damage in $damages; do
  describe "$damage"
  run "$out/intact" "$out/$damage.intact.log" $plusargs
  status=$?
  ((status == 0)) || fail "$damage: $plusargs fails on the RTL, see $out/$damage.intact.log"
  echo "bench_damage: $damage, $plusargs passes on the RTL"
  run "$out/$damage/obj" "$out/$damage.log" $plusargs
  status=$?
  ((status == 1)) || fail "$damage: $plusargs does not fail on the damaged copy, see $out/$damage.log"
  grep -q "BENCH FAIL.*$message" "$out/$damage.log" ||
    fail "$damage: the bench failed without '$message', see $out/$damage.log"
  echo "bench_damage: $damage caught, $(grep -m 1 "BENCH FAIL.*$message" "$out/$damage.log")"
done

echo "bench_damage: $((SECONDS - start)) s"
echo "bench_damage: PASS"
