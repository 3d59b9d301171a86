*SPEF "IEEE 1481-1998"
*DESIGN "judge_case"
*DATE "unused"
*VENDOR "hand written"
*PROGRAM "hand written"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
clk I
in_a I
out_y O

*D_NET clk 0.8
*CONN
*P clk I
*I clk_root:A I *D BUFx4_ASAP7_75t_L
*CAP
1 clk 0.4
2 clk_root:A 0.4
*RES
1 clk clk_root:A 0.06
*END

*D_NET clk_buf 2.4
*CONN
*I clk_root:Y O *D BUFx4_ASAP7_75t_L
*I reg_a:CLK I *D DFFHQNx1_ASAP7_75t_R
*I reg_b:CLK I *D DFFHQNx1_ASAP7_75t_R
*I ram:clk I *D fakeram7_64x21
*CAP
1 clk_root:Y 0.4
2 clk_buf:1 0.8
3 reg_a:CLK 0.4
4 reg_b:CLK 0.4
5 ram:clk 0.4
*RES
1 clk_root:Y clk_buf:1 0.05
2 clk_buf:1 reg_a:CLK 0.04
3 clk_buf:1 reg_b:CLK 0.04
4 clk_buf:1 ram:clk 0.08
*END

*D_NET in_a 0.6
*CONN
*P in_a I
*I in_buf:A I *D BUFx2_ASAP7_75t_SL
*CAP
1 in_a 0.3
2 in_buf:A 0.3
*RES
1 in_a in_buf:A 0.05
*END

*D_NET n_in 0.6
*CONN
*I in_buf:Y O *D BUFx2_ASAP7_75t_SL
*I reg_a:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 in_buf:Y 0.3
2 reg_a:D 0.3
*RES
1 in_buf:Y reg_a:D 0.05
*END

*D_NET n_q1 1.0
*CONN
*I reg_a:QN O *D DFFHQNx1_ASAP7_75t_R
*I inv_a:A I *D INVx1_ASAP7_75t_SL
*I ram:ce_in I *D fakeram7_64x21
*CAP
1 reg_a:QN 0.3
2 n_q1:1 0.3
3 inv_a:A 0.2
4 ram:ce_in 0.2
*RES
1 reg_a:QN n_q1:1 0.04
2 n_q1:1 inv_a:A 0.03
3 n_q1:1 ram:ce_in 0.06
*END

*D_NET n_inv 0.6
*CONN
*I inv_a:Y O *D INVx1_ASAP7_75t_SL
*I hold_a:A I *D HB1xp67_ASAP7_75t_L
*CAP
1 inv_a:Y 0.3
2 hold_a:A 0.3
*RES
1 inv_a:Y hold_a:A 0.05
*END

*D_NET n_d2 0.6
*CONN
*I hold_a:Y O *D HB1xp67_ASAP7_75t_L
*I reg_b:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 hold_a:Y 0.3
2 reg_b:D 0.3
*RES
1 hold_a:Y reg_b:D 0.05
*END

*D_NET n_q2 0.6
*CONN
*I reg_b:QN O *D DFFHQNx1_ASAP7_75t_R
*I out_buf:A I *D BUFx2_ASAP7_75t_R
*CAP
1 reg_b:QN 0.3
2 out_buf:A 0.3
*RES
1 reg_b:QN out_buf:A 0.05
*END

*D_NET out_y 0.6
*CONN
*I out_buf:Y O *D BUFx2_ASAP7_75t_R
*P out_y O
*CAP
1 out_buf:Y 0.3
2 out_y 0.3
*RES
1 out_buf:Y out_y 0.05
*END

*D_NET tie_high 0.4
*CONN
*I tie_a:H O *D TIEHIx1_ASAP7_75t_R
*I ram:we_in I *D fakeram7_64x21
*CAP
1 tie_a:H 0.2
2 ram:we_in 0.2
*RES
1 tie_a:H ram:we_in 0.05
*END
