// A register pair near its clock's WNS, a long net one gcell beside it, and a buffer chain far from both.
module victim (clk_v, clk_e);
  input clk_v;
  input clk_e;

  wire vq0, vfb, v1, v2, vq1, vx;
  wire eq0, efb, e_long, eq1, f_out;
  wire wq0, wfb, w0, w1, w2, w3, wq1;

  // NEAR-CRITICAL PAIR
  DFFHQNx1_ASAP7_75t_L r_v0 (.CLK(clk_v), .D(vfb), .QN(vq0));
  INVx1_ASAP7_75t_SL u_v0 (.A(vq0), .Y(vfb));
  BUFx2_ASAP7_75t_SL vb0 (.A(vq0), .Y(v1));
  BUFx2_ASAP7_75t_SL vb1 (.A(v1), .Y(v2));
  DFFHQNx1_ASAP7_75t_L r_v1 (.CLK(clk_v), .D(v2), .QN(vq1));
  INVx4_ASAP7_75t_SL v_inv (.A(vq1), .Y(vx));
  DFFHQNx1_ASAP7_75t_L r_v2 (.CLK(clk_v), .D(vx), .QN());

  // LONG NET
  DFFHQNx1_ASAP7_75t_L r_e0 (.CLK(clk_e), .D(efb), .QN(eq0));
  INVx1_ASAP7_75t_SL u_e0 (.A(eq0), .Y(efb));
  INVx4_ASAP7_75t_R e_drv (.A(eq0), .Y(e_long));
  DFFHQNx1_ASAP7_75t_R r_e1 (.CLK(clk_e), .D(e_long), .QN(eq1));
  INVx2_ASAP7_75t_R f_drv (.A(eq1), .Y(f_out));
  DFFHQNx1_ASAP7_75t_R r_f1 (.CLK(clk_e), .D(f_out), .QN());

  // FAR CHAIN
  DFFHQNx1_ASAP7_75t_L r_w0 (.CLK(clk_e), .D(wfb), .QN(wq0));
  BUFx2_ASAP7_75t_SL wb0 (.A(wq0), .Y(w0));
  BUFx2_ASAP7_75t_SL wb1 (.A(w0), .Y(w1));
  BUFx2_ASAP7_75t_SL wb2 (.A(w1), .Y(w2));
  BUFx2_ASAP7_75t_SL wb3 (.A(w2), .Y(w3));
  DFFHQNx1_ASAP7_75t_L r_w1 (.CLK(clk_e), .D(w3), .QN(wq1));
  INVx1_ASAP7_75t_SL u_w0 (.A(wq1), .Y(wfb));
endmodule
