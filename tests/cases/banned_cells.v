module banned_cells (a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire n1;

  NAND2xp33_ASAP7_75t_L u1 (.A(a), .B(b), .Y(n1));
  XOR2xp5_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(y));
  INVx1_ASAP7_75t_L u3 (.A(n1), .Y(z));
endmodule
