// Two clock domains, each with one long buffer chain between two registers.
module floor (clk_a, clk_b);
  input clk_a;
  input clk_b;

  wire ck_a, aq0, aq1, an, a0, a1, a2, a3, a4, a5, a6, a7, a8, a9, a10, a11, a12;
  wire ck_b, bq0, bq1, bn, b0, b1, b2, b3, b4, b5, b6, b7, b8;

  // DOMAIN A
  BUFx4_ASAP7_75t_L ck_a_root (.A(clk_a), .Y(ck_a));
  DFFHQNx1_ASAP7_75t_L r_a0 (.CLK(ck_a), .D(an), .QN(aq0));
  XOR2x1_ASAP7_75t_SL u_a0 (.A(aq0), .B(aq1), .Y(a0));
  BUFx2_ASAP7_75t_SL ab0 (.A(a0), .Y(a1));
  BUFx2_ASAP7_75t_SL ab1 (.A(a1), .Y(a2));
  BUFx2_ASAP7_75t_SL ab2 (.A(a2), .Y(a3));
  BUFx2_ASAP7_75t_SL ab3 (.A(a3), .Y(a4));
  BUFx2_ASAP7_75t_SL ab4 (.A(a4), .Y(a5));
  BUFx2_ASAP7_75t_SL ab5 (.A(a5), .Y(a6));
  BUFx2_ASAP7_75t_SL ab6 (.A(a6), .Y(a7));
  BUFx2_ASAP7_75t_SL ab7 (.A(a7), .Y(a8));
  BUFx2_ASAP7_75t_SL ab8 (.A(a8), .Y(a9));
  BUFx2_ASAP7_75t_SL ab9 (.A(a9), .Y(a10));
  BUFx2_ASAP7_75t_SL ab10 (.A(a10), .Y(a11));
  BUFx2_ASAP7_75t_SL ab11 (.A(a11), .Y(a12));
  DFFHQNx1_ASAP7_75t_L r_a1 (.CLK(ck_a), .D(a12), .QN(aq1));
  INVx1_ASAP7_75t_SL u_a1 (.A(aq1), .Y(an));

  // DOMAIN B
  BUFx4_ASAP7_75t_L ck_b_root (.A(clk_b), .Y(ck_b));
  DFFHQNx1_ASAP7_75t_L r_b0 (.CLK(ck_b), .D(bn), .QN(bq0));
  XOR2x1_ASAP7_75t_SL u_b0 (.A(bq0), .B(bq1), .Y(b0));
  BUFx2_ASAP7_75t_SL bb0 (.A(b0), .Y(b1));
  BUFx2_ASAP7_75t_SL bb1 (.A(b1), .Y(b2));
  BUFx2_ASAP7_75t_SL bb2 (.A(b2), .Y(b3));
  BUFx2_ASAP7_75t_SL bb3 (.A(b3), .Y(b4));
  BUFx2_ASAP7_75t_SL bb4 (.A(b4), .Y(b5));
  BUFx2_ASAP7_75t_SL bb5 (.A(b5), .Y(b6));
  BUFx2_ASAP7_75t_SL bb6 (.A(b6), .Y(b7));
  BUFx2_ASAP7_75t_SL bb7 (.A(b7), .Y(b8));
  DFFHQNx1_ASAP7_75t_L r_b1 (.CLK(ck_b), .D(b8), .QN(bq1));
  INVx1_ASAP7_75t_SL u_b1 (.A(bq1), .Y(bn));

endmodule
