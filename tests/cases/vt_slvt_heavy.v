// Four of the six counted cells are SLVT (67%), so check_vt must fail. Fill, tap
// and decap cells are not counted.
module vt_slvt_heavy (input a, input b, input clk, output y);
  wire n1, n2, n3, q;
  NAND2x1_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx4_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL u4 (.CLK(clk), .D(n3), .QN(q));
  INVx1_ASAP7_75t_L u5 (.A(q), .Y(y));
  BUFx2_ASAP7_75t_L u6 (.A(q), .Y());
  TAPCELL_ASAP7_75t_L tap1 ();
  FILLER_ASAP7_75t_L fill1 ();
  DECAPx1_ASAP7_75t_L decap1 ();
endmodule
