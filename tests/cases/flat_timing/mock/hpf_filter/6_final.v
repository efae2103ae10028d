module hpf_filter (core_clk,
    fv_data0,
    fv_data1,
    fv_data2,
    fv_data3,
    vd_data);
 input core_clk;
 input fv_data0;
 input fv_data1;
 input fv_data2;
 input fv_data3;
 output vd_data;

 wire clock_leaf;
 wire key0_q;
 wire key1_q;
 wire key2_q;
 wire key3_q;
 wire match_d;
 wire verdict_q;

 BUFx2_ASAP7_75t_R clock_buffer (.A(core_clk),
    .Y(clock_leaf));
 DFFHQNx1_ASAP7_75t_R key0_reg (.CLK(clock_leaf),
    .D(fv_data0),
    .QN(key0_q));
 DFFHQNx1_ASAP7_75t_R key1_reg (.CLK(clock_leaf),
    .D(fv_data1),
    .QN(key1_q));
 DFFHQNx1_ASAP7_75t_R key2_reg (.CLK(clock_leaf),
    .D(fv_data2),
    .QN(key2_q));
 DFFHQNx1_ASAP7_75t_R key3_reg (.CLK(clock_leaf),
    .D(fv_data3),
    .QN(key3_q));
 AND4x1_ASAP7_75t_R match_and (.A(key0_q),
    .B(key1_q),
    .C(key2_q),
    .D(key3_q),
    .Y(match_d));
 DFFHQNx1_ASAP7_75t_R verdict_reg (.CLK(clock_leaf),
    .D(match_d),
    .QN(verdict_q));
 BUFx2_ASAP7_75t_R verdict_buffer (.A(verdict_q),
    .Y(vd_data));
endmodule
