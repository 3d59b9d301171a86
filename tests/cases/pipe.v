// Register pipe with a clock tree, a clock gate, a memory and every kind of candidate.
module pipe (clk, in_a, in_b, out_y, out_z, out_m);
  input clk;
  input [3:0] in_a;
  input in_b;
  output [3:0] out_y;
  output out_z;
  output out_m;

  wire ck0, ckl, ckr, gck, hi, lo;
  wire a0, a1, a2, a3, ax0, ax1, ax2, ax3, aq0, aq1, aq2, aq3;
  wire sq0, sq1, s0, s1, s2, s3, s4, s5, s6, s7, s8;
  wire rq0, rq1, r0, r1, r2, r3;
  wire hq0, hq1, h0, h1, h2, h3, h4;
  wire tq0, tq1, t0, t1, t2;
  wire dq0, dq1, d0, d1, d2;
  wire pq0, pq1, p0, p1, p2;
  wire b, enq, gq0, gq1, g0, g1;
  wire ram_h0, ram_h1, ram_h2, ram_h3, ram_h4, ram_h5;
  wire ram_addr0, ram_data0, ram_q0, mq0, mq1, mq2;
  wire mx0, mx1, mx2, mx3, mx4, mx5, mx6, mx7, mx8, mx9, mx10, mx11, mx12, mx13, mx14, mx15, mx16, mx17, mx18;
  wire [20:0] ram_q;

  // CLOCK TREE
  BUFx4_ASAP7_75t_L ck_root (.A(clk), .Y(ck0));
  BUFx8_ASAP7_75t_L ck_left (.A(ck0), .Y(ckl));
  BUFx6f_ASAP7_75t_L ck_right (.A(ck0), .Y(ckr));
  ICGx1_ASAP7_75t_L ck_gate (.CLK(ckr), .ENA(enq), .SE(lo), .GCLK(gck));

  TIEHIx1_ASAP7_75t_SL tie_hi (.H(hi));
  TIELOx1_ASAP7_75t_SL tie_lo (.L(lo));

  // PORTS
  BUFx2_ASAP7_75t_SL ib_a0 (.A(in_a[0]), .Y(a0));
  BUFx2_ASAP7_75t_SL ib_a1 (.A(in_a[1]), .Y(a1));
  BUFx2_ASAP7_75t_SL ib_a2 (.A(in_a[2]), .Y(a2));
  BUFx2_ASAP7_75t_SL ib_a3 (.A(in_a[3]), .Y(a3));
  BUFx2_ASAP7_75t_SL ib_b (.A(in_b), .Y(b));
  NAND2x1_ASAP7_75t_SL u_ax0 (.A(a0), .B(sq1), .Y(ax0));
  NAND2x1_ASAP7_75t_SL u_ax1 (.A(a1), .B(sq1), .Y(ax1));
  NAND2x1p5_ASAP7_75t_SL u_ax2 (.A(a2), .B(rq1), .Y(ax2));
  NAND2x1_ASAP7_75t_SL u_ax3 (.A(a3), .B(rq1), .Y(ax3));
  DFFHQNx1_ASAP7_75t_L r_a0 (.CLK(ckl), .D(ax0), .QN(aq0));
  DFFHQNx1_ASAP7_75t_L r_a1 (.CLK(ckl), .D(ax1), .QN(aq1));
  DFFHQNx1_ASAP7_75t_L r_a2 (.CLK(ckl), .D(ax2), .QN(aq2));
  DFFHQNx1_ASAP7_75t_L r_a3 (.CLK(ckl), .D(ax3), .QN(aq3));
  BUFx2_ASAP7_75t_SL ob_y0 (.A(aq0), .Y(out_y[0]));
  BUFx2_ASAP7_75t_SL ob_y1 (.A(aq1), .Y(out_y[1]));
  BUFx2_ASAP7_75t_SL ob_y2 (.A(aq2), .Y(out_y[2]));
  BUFx2_ASAP7_75t_SL ob_y3 (.A(aq3), .Y(out_y[3]));

  // SWAP CHAIN
  DFFHQNx1_ASAP7_75t_L r_s0 (.CLK(ckl), .D(s8), .QN(sq0));
  XOR2x1_ASAP7_75t_SL u_s0 (.A(sq0), .B(a0), .Y(s0));
  BUFx2_ASAP7_75t_SL sb0 (.A(s0), .Y(s1));
  BUFx2_ASAP7_75t_SL sb1 (.A(s1), .Y(s2));
  BUFx2_ASAP7_75t_SL sb2 (.A(s2), .Y(s3));
  BUFx2_ASAP7_75t_SL sb3 (.A(s3), .Y(s4));
  BUFx2_ASAP7_75t_SL sb4 (.A(s4), .Y(s5));
  BUFx2_ASAP7_75t_SL sb5 (.A(s5), .Y(s6));
  NAND2x1_ASAP7_75t_SL u_s1 (.A(s6), .B(a1), .Y(s7));
  DFFHQNx1_ASAP7_75t_L r_s1 (.CLK(ckl), .D(s7), .QN(sq1));
  INVx2_ASAP7_75t_SL u_s2 (.A(sq1), .Y(s8));

  // REPEATERS
  DFFHQNx1_ASAP7_75t_L r_r0 (.CLK(ckl), .D(r3), .QN(rq0));
  BUFx4_ASAP7_75t_SL rb0 (.A(rq0), .Y(r0));
  BUFx4_ASAP7_75t_SL rb1 (.A(r0), .Y(r1));
  BUFx4_ASAP7_75t_SL rb2 (.A(r1), .Y(r2));
  DFFHQNx1_ASAP7_75t_L r_r1 (.CLK(ckl), .D(r2), .QN(rq1));
  AND2x2_ASAP7_75t_SL u_r0 (.A(rq1), .B(hi), .Y(r3));

  // HOLD BUFFERS
  DFFHQNx1_ASAP7_75t_L r_h0 (.CLK(ckr), .D(h4), .QN(hq0));
  BUFx2_ASAP7_75t_L hb0 (.A(hq0), .Y(h0));
  BUFx2_ASAP7_75t_L hb1 (.A(h0), .Y(h1));
  BUFx2_ASAP7_75t_L hb2 (.A(h1), .Y(h2));
  BUFx2_ASAP7_75t_L hb3 (.A(h2), .Y(h3));
  DFFHQNx1_ASAP7_75t_L r_h1 (.CLK(ckl), .D(h3), .QN(hq1));
  INVx1_ASAP7_75t_SL u_h0 (.A(hq1), .Y(h4));

  // NAMED BY THE SDC
  DFFHQNx1_ASAP7_75t_L r_t0 (.CLK(ckr), .D(t1), .QN(tq0));
  AND2x2_ASAP7_75t_R u_t2 (.A(tq0), .B(hi), .Y(t2));
  BUFx4_ASAP7_75t_SL sdc_buf (.A(t2), .Y(t0));
  DFFHQNx1_ASAP7_75t_L r_t1 (.CLK(ckr), .D(t0), .QN(tq1));
  INVx1_ASAP7_75t_SL u_t0 (.A(tq1), .Y(t1));

  // DONT TOUCH
  DFFHQNx1_ASAP7_75t_L r_d0 (.CLK(ckr), .D(d2), .QN(dq0));
  BUFx4_ASAP7_75t_SL dt_buf (.A(dq0), .Y(d0));
  BUFx4_ASAP7_75t_SL cfg_dt_buf (.A(d0), .Y(d1));
  DFFHQNx1_ASAP7_75t_L r_d1 (.CLK(ckr), .D(d1), .QN(dq1));
  INVx1_ASAP7_75t_SL u_d0 (.A(dq1), .Y(d2));

  // INVERTER PAIR
  DFFHQNx1_ASAP7_75t_L r_p0 (.CLK(ckr), .D(p2), .QN(pq0));
  INVx2_ASAP7_75t_SL ip0 (.A(pq0), .Y(p0));
  INVx2_ASAP7_75t_SL ip1 (.A(p0), .Y(p1));
  DFFHQNx1_ASAP7_75t_L r_p1 (.CLK(ckr), .D(p1), .QN(pq1));
  INVx1_ASAP7_75t_SL u_p0 (.A(pq1), .Y(p2));

  // GATED CLOCK
  DFFHQNx1_ASAP7_75t_L r_en (.CLK(ckr), .D(b), .QN(enq));
  DFFHQNx1_ASAP7_75t_L r_g0 (.CLK(gck), .D(g1), .QN(gq0));
  OR2x2_ASAP7_75t_SL u_g0 (.A(gq0), .B(a2), .Y(g0));
  DFFHQNx1_ASAP7_75t_L r_g1 (.CLK(gck), .D(g0), .QN(gq1));
  INVx1_ASAP7_75t_SL u_g1 (.A(gq1), .Y(g1));
  BUFx2_ASAP7_75t_SL ob_z (.A(gq1), .Y(out_z));

  // MEMORY
  BUFx2_ASAP7_75t_R ram_hb0 (.A(aq3), .Y(ram_h0));
  BUFx2_ASAP7_75t_R ram_hb1 (.A(ram_h0), .Y(ram_h1));
  BUFx2_ASAP7_75t_R ram_hb2 (.A(ram_h1), .Y(ram_h2));
  BUFx2_ASAP7_75t_SL ram_ab0 (.A(ram_h2), .Y(ram_addr0));
  BUFx2_ASAP7_75t_R ram_hb3 (.A(gq1), .Y(ram_h3));
  BUFx2_ASAP7_75t_R ram_hb4 (.A(ram_h3), .Y(ram_h4));
  BUFx2_ASAP7_75t_R ram_hb5 (.A(ram_h4), .Y(ram_h5));
  BUFx2_ASAP7_75t_SL ram_wb0 (.A(ram_h5), .Y(ram_data0));
  fakeram7_64x21 ram0 (.clk(ckl), .ce_in(hi), .we_in(lo),
    .addr_in({lo, lo, lo, lo, lo, ram_addr0}),
    .wd_in({lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, lo, ram_data0}),
    .rd_out(ram_q));
  BUFx2_ASAP7_75t_SL ram_rb0 (.A(ram_q[0]), .Y(ram_q0));
  DFFHQNx1_ASAP7_75t_L r_m0 (.CLK(ckl), .D(ram_q0), .QN(mq0));
  XOR2x1_ASAP7_75t_SL u_mx0 (.A(ram_q[1]), .B(ram_q[2]), .Y(mx0));
  XOR2x1_ASAP7_75t_SL u_mx1 (.A(ram_q[3]), .B(ram_q[4]), .Y(mx1));
  XOR2x1_ASAP7_75t_SL u_mx2 (.A(ram_q[5]), .B(ram_q[6]), .Y(mx2));
  XOR2x1_ASAP7_75t_SL u_mx3 (.A(ram_q[7]), .B(ram_q[8]), .Y(mx3));
  XOR2x1_ASAP7_75t_SL u_mx4 (.A(ram_q[9]), .B(ram_q[10]), .Y(mx4));
  XOR2x1_ASAP7_75t_SL u_mx5 (.A(ram_q[11]), .B(ram_q[12]), .Y(mx5));
  XOR2x1_ASAP7_75t_SL u_mx6 (.A(ram_q[13]), .B(ram_q[14]), .Y(mx6));
  XOR2x1_ASAP7_75t_SL u_mx7 (.A(ram_q[15]), .B(ram_q[16]), .Y(mx7));
  XOR2x1_ASAP7_75t_SL u_mx8 (.A(ram_q[17]), .B(ram_q[18]), .Y(mx8));
  XOR2x1_ASAP7_75t_SL u_mx9 (.A(ram_q[19]), .B(ram_q[20]), .Y(mx9));
  XOR2x1_ASAP7_75t_SL u_mx10 (.A(mx0), .B(mx1), .Y(mx10));
  XOR2x1_ASAP7_75t_SL u_mx11 (.A(mx2), .B(mx3), .Y(mx11));
  XOR2x1_ASAP7_75t_SL u_mx12 (.A(mx4), .B(mx5), .Y(mx12));
  XOR2x1_ASAP7_75t_SL u_mx13 (.A(mx6), .B(mx7), .Y(mx13));
  XOR2x1_ASAP7_75t_SL u_mx14 (.A(mx8), .B(mx9), .Y(mx14));
  XOR2x1_ASAP7_75t_SL u_mx15 (.A(mx10), .B(mx11), .Y(mx15));
  XOR2x1_ASAP7_75t_SL u_mx16 (.A(mx12), .B(mx13), .Y(mx16));
  XOR2x1_ASAP7_75t_SL u_mx17 (.A(mx14), .B(mx15), .Y(mx17));
  XOR2x1_ASAP7_75t_SL u_mx18 (.A(mx16), .B(mx17), .Y(mx18));
  DFFHQNx1_ASAP7_75t_L r_m1 (.CLK(ckl), .D(mx18), .QN(mq1));
  XOR2x1_ASAP7_75t_SL u_m0 (.A(mq0), .B(mq1), .Y(mq2));
  BUFx2_ASAP7_75t_SL ob_m (.A(mq2), .Y(out_m));
endmodule
