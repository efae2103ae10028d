module hpf_lane (core_clk,
    hdr_data,
    fv_data);
 input core_clk;
 input hdr_data;
 output fv_data;

 wire clock_leaf;
 wire header_q;
 wire shift_d;
 wire shift_q;
 wire vector_d;
 wire vector_q;
 wire spare;

 BUFx2_ASAP7_75t_R clock_buffer (.A(core_clk),
    .Y(clock_leaf));
 DFFHQNx1_ASAP7_75t_R header_reg (.CLK(clock_leaf),
    .D(hdr_data),
    .QN(header_q));
 BUFx2_ASAP7_75t_R spare_buffer (.A(header_q),
    .Y(spare));
 INVx1_ASAP7_75t_R shift_inv (.A(header_q),
    .Y(shift_d));
 DFFHQNx1_ASAP7_75t_R shift_reg (.CLK(clock_leaf),
    .D(shift_d),
    .QN(shift_q));
 INVx1_ASAP7_75t_R vector_inv (.A(shift_q),
    .Y(vector_d));
 DFFHQNx1_ASAP7_75t_R vector_reg (.CLK(clock_leaf),
    .D(vector_d),
    .QN(vector_q));
 BUFx2_ASAP7_75t_R vector_buffer (.A(vector_q),
    .Y(fv_data));
endmodule
