// A small clocked block for the timing model self-test: a buffered clock tree of unequal
// branches, inputs into flops, and outputs through buffers and an XOR.
module model_test_block (clk, a, b, y, z);
  input clk, a, b;
  output y, z;
  wire c1, c2, c3, c4, a1, b1, b2, q1n, q2n, q3n, y0;
  BUFx2_ASAP7_75t_L ck1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_L ck2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_L ck3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_L ck4 (.A(c1), .Y(c4));
  BUFx2_ASAP7_75t_L ib1 (.A(a), .Y(a1));
  BUFx2_ASAP7_75t_L ib2 (.A(b), .Y(b1));
  BUFx2_ASAP7_75t_L ib3 (.A(b1), .Y(b2));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(c3), .D(a1), .QN(q1n));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(c4), .D(b2), .QN(q2n));
  DFFHQNx1_ASAP7_75t_L r3 (.CLK(c3), .D(b1), .QN(q3n));
  BUFx2_ASAP7_75t_L ob1 (.A(q1n), .Y(y0));
  BUFx2_ASAP7_75t_L ob2 (.A(y0), .Y(y));
  XOR2xp5_ASAP7_75t_L ox (.A(q2n), .B(q3n), .Y(z));
endmodule
