module hpf_top (core_clk,
    ing_data,
    ing_spare,
    egr_data);
 input core_clk;
 input ing_data;
 input ing_spare;
 output egr_data;

 wire clock_root;
 wire clock_leaf;
 wire ingress_q;
 wire header0;
 wire header1;
 wire header2;
 wire header3;
 wire vector0;
 wire vector1;
 wire vector2;
 wire vector3;
 wire verdict;
 wire egress_q;

 BUFx4_ASAP7_75t_R clock_root_buffer (.A(core_clk),
    .Y(clock_root));
 BUFx2_ASAP7_75t_R clock_leaf_buffer (.A(clock_root),
    .Y(clock_leaf));
 INVx2_ASAP7_75t_R clock_load (.A(clock_leaf));
 DFFHQNx1_ASAP7_75t_R ingress_reg (.CLK(clock_leaf),
    .D(ing_data),
    .QN(ingress_q));
 BUFx2_ASAP7_75t_R header_buffer0 (.A(ingress_q),
    .Y(header0));
 BUFx2_ASAP7_75t_R header_buffer1 (.A(ingress_q),
    .Y(header1));
 BUFx2_ASAP7_75t_R header_buffer2 (.A(ingress_q),
    .Y(header2));
 BUFx2_ASAP7_75t_R header_buffer3 (.A(ingress_q),
    .Y(header3));
 hpf_lane u_lane0 (.core_clk(clock_root),
    .hdr_data(header0),
    .fv_data(vector0));
 hpf_lane u_lane1 (.core_clk(clock_root),
    .hdr_data(header1),
    .fv_data(vector1));
 hpf_lane u_lane2 (.core_clk(clock_root),
    .hdr_data(header2),
    .fv_data(vector2));
 hpf_lane u_lane3 (.core_clk(clock_root),
    .hdr_data(header3),
    .fv_data(vector3));
 hpf_filter u_filter (.core_clk(clock_root),
    .fv_data0(vector0),
    .fv_data1(vector1),
    .fv_data2(vector2),
    .fv_data3(vector3),
    .vd_data(verdict));
 DFFHQNx1_ASAP7_75t_R egress_reg (.CLK(clock_leaf),
    .D(verdict),
    .QN(egress_q));
 BUFx2_ASAP7_75t_R egress_buffer (.A(egress_q),
    .Y(egr_data));
endmodule
