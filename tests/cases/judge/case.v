// Two flops, a hold buffer, a port buffer on each side and one fakeram7 macro.
module judge_case (clk, in_a, out_y);
  input clk;
  input in_a;
  output out_y;

  wire clk_buf;
  wire n_in;
  wire n_q1;
  wire n_inv;
  wire n_d2;
  wire n_q2;
  wire tie_high;

  BUFx4_ASAP7_75t_L clk_root (.A(clk), .Y(clk_buf));
  BUFx2_ASAP7_75t_SL in_buf (.A(in_a), .Y(n_in));
  DFFHQNx1_ASAP7_75t_R reg_a (.CLK(clk_buf), .D(n_in), .QN(n_q1));
  INVx1_ASAP7_75t_SL inv_a (.A(n_q1), .Y(n_inv));
  HB1xp67_ASAP7_75t_L hold_a (.A(n_inv), .Y(n_d2));
  DFFHQNx1_ASAP7_75t_R reg_b (.CLK(clk_buf), .D(n_d2), .QN(n_q2));
  BUFx2_ASAP7_75t_R out_buf (.A(n_q2), .Y(out_y));
  TIEHIx1_ASAP7_75t_R tie_a (.H(tie_high));
  fakeram7_64x21 ram (.clk(clk_buf), .ce_in(n_q1), .we_in(tie_high));
endmodule
