#!/bin/bash
# Cone patch generator of the layout ECO, on a netlist pair of its own
#
# flow/eco/cone_patch.py must write the expected patch for tests/cases/
# eco_patch (one changed register that reuses a frozen gate, one new
# register), and must stop when a new register lies outside --expect.

set -u
cd "$(dirname "$0")/.."
case_dir=tests/cases/eco_patch
out=${ECO_PATCH_BUILD:-build/tests/eco_patch}
rm -rf "$out"
mkdir -p "$out"
status=0

python3 flow/eco/cone_patch.py $case_dir/frozen.v $case_dir/patched.v $case_dir/block.lef \
  --expect 'u_change\.|u_new\.' --out "$out/patch.tcl" --report "$out/patch.txt" || status=1
if [[ -f $out/patch.tcl ]] && diff <(grep -v '^#' "$out/patch.tcl") <(grep -v '^#' $case_dir/expected_patch.tcl); then
  echo "eco_patch: the patch is the expected one"
else
  echo "eco_patch: FAIL, the patch differs from $case_dir/expected_patch.tcl"
  status=1
fi

# a new register outside --expect must stop the generator
if python3 flow/eco/cone_patch.py $case_dir/frozen.v $case_dir/patched.v $case_dir/block.lef \
     --expect 'u_change\.' --out "$out/stray.tcl" >"$out/stray.log" 2>&1; then
  echo "eco_patch: FAIL, a new register outside --expect passed"
  status=1
elif grep -q 'new registers outside --expect' "$out/stray.log"; then
  echo "eco_patch: a new register outside --expect stops the generator"
else
  echo "eco_patch: FAIL, the generator stopped for another reason:"
  cat "$out/stray.log"
  status=1
fi

if ((status)); then
  echo "eco_patch: FAIL"
else
  echo "eco_patch: PASS"
fi
exit $status
