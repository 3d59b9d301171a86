// One driver with four inverter branches, and a repeater that carries a wide fanout.
module branch (clk, in_side, out_sib, out_f);
  input clk;
  input in_side;
  output out_sib;
  output out_f;

  wire ck0, side_a, side_n, wq0, w_in, w_out, rq0, r0, r1, r2;
  wire side_y0, side_y1, side_y2, side_y3;
  wire sq0, sq1, sq2;
  wire fq0, fq1, fq2, fq3, fq4, fq5, fq6, fq7, fq8, fq9, fq10, fq11;
  wire x0, x1, x2, x3, x4, x5, x6, x7, x8, x9, x10;

  BUFx4_ASAP7_75t_L ck_root (.A(clk), .Y(ck0));

  // SIDE BRANCHES
  BUFx2_ASAP7_75t_SL ib_side (.A(in_side), .Y(side_a));
  BUFx2_ASAP7_75t_L drv_side (.A(side_a), .Y(side_n));
  INVx4_ASAP7_75t_SL side_inv0 (.A(side_n), .Y(side_y0));
  INVx4_ASAP7_75t_SL side_inv1 (.A(side_n), .Y(side_y1));
  INVx4_ASAP7_75t_SL side_inv2 (.A(side_n), .Y(side_y2));
  INVx4_ASAP7_75t_SL side_inv3 (.A(side_n), .Y(side_y3));
  DFFHQNx1_ASAP7_75t_L r_side0 (.CLK(ck0), .D(side_y0), .QN(sq0));
  DFFHQNx1_ASAP7_75t_L r_side1 (.CLK(ck0), .D(side_y1), .QN(sq1));
  DFFHQNx1_ASAP7_75t_L r_side2 (.CLK(ck0), .D(side_y2), .QN(sq2));
  BUFx2_ASAP7_75t_SL ob_sib (.A(side_y3), .Y(out_sib));

  // WIDE FANOUT
  DFFHQNx1_ASAP7_75t_L r_w0 (.CLK(ck0), .D(x10), .QN(wq0));
  HB1xp67_ASAP7_75t_R slew_drv (.A(wq0), .Y(w_in));
  BUFx12f_ASAP7_75t_SL slew_rep (.A(w_in), .Y(w_out));
  DFFHQNx1_ASAP7_75t_L r_f0 (.CLK(ck0), .D(w_out), .QN(fq0));
  DFFHQNx1_ASAP7_75t_L r_f1 (.CLK(ck0), .D(w_out), .QN(fq1));
  DFFHQNx1_ASAP7_75t_L r_f2 (.CLK(ck0), .D(w_out), .QN(fq2));
  DFFHQNx1_ASAP7_75t_L r_f3 (.CLK(ck0), .D(w_out), .QN(fq3));
  DFFHQNx1_ASAP7_75t_L r_f4 (.CLK(ck0), .D(w_out), .QN(fq4));
  DFFHQNx1_ASAP7_75t_L r_f5 (.CLK(ck0), .D(w_out), .QN(fq5));
  DFFHQNx1_ASAP7_75t_L r_f6 (.CLK(ck0), .D(w_out), .QN(fq6));
  DFFHQNx1_ASAP7_75t_L r_f7 (.CLK(ck0), .D(w_out), .QN(fq7));
  DFFHQNx1_ASAP7_75t_L r_f8 (.CLK(ck0), .D(w_out), .QN(fq8));
  DFFHQNx1_ASAP7_75t_L r_f9 (.CLK(ck0), .D(w_out), .QN(fq9));
  DFFHQNx1_ASAP7_75t_L r_f10 (.CLK(ck0), .D(w_out), .QN(fq10));
  DFFHQNx1_ASAP7_75t_L r_f11 (.CLK(ck0), .D(w_out), .QN(fq11));
  XOR2x1_ASAP7_75t_SL u_x0 (.A(fq0), .B(fq1), .Y(x0));
  XOR2x1_ASAP7_75t_SL u_x1 (.A(fq2), .B(fq3), .Y(x1));
  XOR2x1_ASAP7_75t_SL u_x2 (.A(fq4), .B(fq5), .Y(x2));
  XOR2x1_ASAP7_75t_SL u_x3 (.A(fq6), .B(fq7), .Y(x3));
  XOR2x1_ASAP7_75t_SL u_x4 (.A(fq8), .B(fq9), .Y(x4));
  XOR2x1_ASAP7_75t_SL u_x5 (.A(fq10), .B(fq11), .Y(x5));
  XOR2x1_ASAP7_75t_SL u_x6 (.A(x0), .B(x1), .Y(x6));
  XOR2x1_ASAP7_75t_SL u_x7 (.A(x2), .B(x3), .Y(x7));
  XOR2x1_ASAP7_75t_SL u_x8 (.A(x4), .B(x5), .Y(x8));
  XOR2x1_ASAP7_75t_SL u_x9 (.A(x6), .B(x7), .Y(x9));
  XOR2x1_ASAP7_75t_SL u_x10 (.A(x8), .B(x9), .Y(x10));
  BUFx2_ASAP7_75t_SL ob_f (.A(rq0), .Y(out_f));

  // PLAIN REPEATER
  DFFHQNx1_ASAP7_75t_L r_r0 (.CLK(ck0), .D(r2), .QN(rq0));
  BUFx4_ASAP7_75t_SL rep_ok (.A(sq0), .Y(r0));
  NAND2x1_ASAP7_75t_SL u_r0 (.A(r0), .B(sq1), .Y(r1));
  AND2x2_ASAP7_75t_SL u_r1 (.A(r1), .B(sq2), .Y(r2));
endmodule
