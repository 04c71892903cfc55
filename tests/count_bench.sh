#!/bin/bash
# Block counter bench

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "count_bench: $*"
  echo "count_bench: FAIL"
  exit 1
}

if (($#)); then
  echo "usage: tests/count_bench.sh"
  echo "  COUNT_BUILD=DIR  work folder (build/tests/count)"
  fail "no arguments expected"
fi

for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done

source_dir=.
out=${COUNT_BUILD:-build/tests/count}
bench=tb/dre_block_count_tb.sv
[[ -f $source_dir/rtl/dre_block_count.sv ]] || fail "no $source_dir/rtl/dre_block_count.sv"
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# compile and run one counter, print the bench's lines
run_bench() {
  local name=$1
  local module=$2
  iverilog -g2012 -o "$out/$name.vvp" -s dre_block_count_tb \
    "$source_dir/rtl/dre_pkg.sv" "$module" "$bench" >"$out/$name.compile.log" 2>&1 ||
    fail "$name: compile failed, see $out/$name.compile.log"
  vvp -n "$out/$name.vvp" >"$out/$name.log" 2>&1
  sed "s/^/  $name: /" "$out/$name.log" | grep -v '\$finish called'
}

# the counter must pass through the wrap
echo "count_bench: counter from rtl/dre_block_count.sv"
run_bench counter "$source_dir/rtl/dre_block_count.sv"
grep -q '^count_bench: PASS' "$out/counter.log" || fail "the counter failed, see $out/counter.log"
grep -q '^count_bench: wrapped from ffff to 0000' "$out/counter.log" || fail "no wrap seen, see $out/counter.log"

# the same bench must catch a counter that saturates at ffff
damaged=$out/dre_block_count_saturating.sv
sed "s/blocks <= blocks + 1'b1;/blocks <= blocks + CFG_DATA_BITS'(blocks != '1);/" \
  "$source_dir/rtl/dre_block_count.sv" >"$damaged"
cmp -s "$source_dir/rtl/dre_block_count.sv" "$damaged" && fail "damage not applied to $damaged"
echo "count_bench: counter that saturates at ffff, in $damaged"
run_bench saturating "$damaged"
grep -q '^count_bench: FAIL at the wrap' "$out/saturating.log" || fail "a saturating counter was not caught at the wrap, see $out/saturating.log"
echo "count_bench: saturating counter caught, $(grep -m 1 'FAIL at the wrap' "$out/saturating.log" | sed 's/^count_bench: //')"

echo "count_bench: $((SECONDS - start)) s"
echo "count_bench: PASS"
