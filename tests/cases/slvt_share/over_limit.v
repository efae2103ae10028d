// Top with four SLVT cells among seven, in a station placed twice
module hpf_station (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;
 wire n2;

 BUFx2_ASAP7_75t_SL u_first (.A(d),
    .Y(n1));
 BUFx2_ASAP7_75t_SL u_second (.A(n1),
    .Y(n2));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(n2),
    .QN(q));
endmodule

module hpf_top (clk, d, q);
 input clk;
 input d;
 output q;
 wire \mid[0] ;

 hpf_station \u_station[0]  (.clk(clk),
    .d(d),
    .q(\mid[0] ));
 hpf_station \u_station[1]  (.clk(clk),
    .d(\mid[0] ),
    .q(q));
 INVx1_ASAP7_75t_R u_spare (.A(d));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 TAPCELL_ASAP7_75t_R TAP_2 ();
 fakeram7_256x256 \u_buffer.u_ram0.u_macro  (.clk(clk));
 hpf_lane u_lane0 (.core_clk(clk));
endmodule
