// Flop models with a clock-to-output delay

// The kit's models switch in zero time, so a flop at the end of a deeper
// clock tree or behind a clock gate can capture its neighbour's new value at
// the same edge. Each wrapper delays the output of the kit's model by 1 ps to
// keep the shift in order. tests/scan/kit_models.sh renames the kit's flops
// with the suffix _kit.

`timescale 1ps/1ps

// wrap one scan flop
`define SCAN_FLOP_DELAY(cell) \
module cell (QN, D, SE, SI, CLK); \
  output QN; \
  input D, SE, SI, CLK; \
  wire state; \
  cell``_kit u_kit (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
  assign #1 QN = state; \
endmodule

// wrap one flop without scan
`define FLOP_DELAY(cell) \
module cell (QN, D, CLK); \
  output QN; \
  input D, CLK; \
  wire state; \
  cell``_kit u_kit (.QN(state), .D(D), .CLK(CLK)); \
  assign #1 QN = state; \
endmodule

`SCAN_FLOP_DELAY(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP_DELAY(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP_DELAY(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP_DELAY(SDFHx4_ASAP7_75t_R)
`FLOP_DELAY(DFFHQNx1_ASAP7_75t_R)
`FLOP_DELAY(DFFHQNx2_ASAP7_75t_R)
`FLOP_DELAY(DFFHQNx3_ASAP7_75t_R)

`undef SCAN_FLOP_DELAY
`undef FLOP_DELAY
