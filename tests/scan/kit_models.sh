#!/bin/bash
# Kit cell models for Icarus

set -u
file=${1:?usage: tests/scan/kit_models.sh FILE}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
groups=(AO_RVT_TT_201020 OA_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101)

for group in "${groups[@]}"; do
  if [[ ! -f $models/asap7sc7p5t_$group.v ]]; then
    echo "no cell model $models/asap7sc7p5t_$group.v"
    exit 1
  fi
done

# Drop every timing section and take the inputs in place of their delayed
# copies. Icarus checks no timing without -gspecify, and the timing gates
# alone took half the run time. The flops are renamed with the suffix _kit
# for tests/scan/flop_delay.sv, which wraps them.
for group in "${groups[@]}"; do
  awk '
    /^module / { in_module = 1 }
    in_module && /\/\/ Timing/ { timing = 1; next }
    timing && /endspecify/ { timing = 0; next }
    timing { next }
    { line = $0; if (in_module) gsub(/delayed_/, "", line); print line }
    /^endmodule/ { in_module = 0 }
  ' "$models/asap7sc7p5t_$group.v"
done | sed -E 's/^module (SDFH|DFFHQN)(x[0-9])_ASAP7_75t_R\b/module \1\2_ASAP7_75t_R_kit/' >"$file"
