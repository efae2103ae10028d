// Netlist with a generic flop that synthesis left unmapped
module hpf_filter (clk, d, q);
 input clk;
 input d;
 output q;

 BUFx2_ASAP7_75t_R u_buffer (.A(d),
    .Y(n1));
 \$_DFF_P_  _0001_ (.C(clk),
    .D(n1),
    .Q(q));
endmodule
