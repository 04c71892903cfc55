// Patched netlist of the cone patch test: u_change.r reads b as well, and a
// new register u_new.r counts; gate names differ from the frozen ones
module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire q1n;
  wire q2n;
  wire q3n;
  wire m0;
  INVx1_ASAP7_75t_L _11_ (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_L _12_ (.A(n1), .B(m0), .Y(n2));
  OR2x2_ASAP7_75t_L _13_ (.A(n2), .B(b), .Y(n3));
  DFFHQNx1_ASAP7_75t_L \u_keep.r$_DFF_P_  (.CLK(clk), .D(n1), .QN(q1n));
  DFFHQNx1_ASAP7_75t_L \u_change.r$_DFF_P_  (.CLK(clk), .D(n3), .QN(q2n));
  DFFHQNx1_ASAP7_75t_L \u_new.r$_DFF_P_  (.CLK(clk), .D(q3n), .QN(q3n));
  BLOCKx1 u_macro (.clk(clk), .data({ q1n , q2n }), .out(m0));
  INVx1_ASAP7_75t_L _14_ (.A(q2n), .Y(y));
endmodule
