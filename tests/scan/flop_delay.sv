// Flop models with a clock-to-output delay

// The kit's models switch in zero time, so a flop at the end of a deeper
// clock tree or behind a clock gate can capture its neighbour's new value at
// the same edge. Each wrapper delays the output of the kit's model by 1 ps to
// keep the shift in order. tests/scan/kit_models.sh renames the kit's flops
// with the suffix _kit.

`timescale 1ps/1ps

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire state;
  SDFHx1_ASAP7_75t_R_kit u_kit (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #1 QN = state;
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire state;
  SDFHx2_ASAP7_75t_R_kit u_kit (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #1 QN = state;
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire state;
  SDFHx3_ASAP7_75t_R_kit u_kit (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #1 QN = state;
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire state;
  SDFHx4_ASAP7_75t_R_kit u_kit (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #1 QN = state;
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  wire state;
  DFFHQNx1_ASAP7_75t_R_kit u_kit (.QN(state), .D(D), .CLK(CLK));
  assign #1 QN = state;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  wire state;
  DFFHQNx2_ASAP7_75t_R_kit u_kit (.QN(state), .D(D), .CLK(CLK));
  assign #1 QN = state;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  wire state;
  DFFHQNx3_ASAP7_75t_R_kit u_kit (.QN(state), .D(D), .CLK(CLK));
  assign #1 QN = state;
endmodule
