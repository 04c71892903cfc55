// Frozen netlist of the cone patch test: two registers, one macro
module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire q1n;
  wire q2n;
  wire m0;
  INVx1_ASAP7_75t_L _1_ (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_L _2_ (.A(n1), .B(m0), .Y(n2));
  DFFHQNx1_ASAP7_75t_L \u_keep.r$_DFF_P_  (.CLK(clk), .D(n1), .QN(q1n));
  DFFHQNx1_ASAP7_75t_L \u_change.r$_DFF_P_  (.CLK(clk), .D(n2), .QN(q2n));
  BLOCKx1 u_macro (.clk(clk), .data({ q1n , q2n }), .out(m0));
  INVx1_ASAP7_75t_L _3_ (.A(q2n), .Y(y));
endmodule
