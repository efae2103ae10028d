// Netlist with a statement that is no declaration and no instance
module hpf_lane (clk, d, q);
 input clk;
 input d;
 output q;

 BUFx2_ASAP7_75t_R u_buffer (.A(d),
    .Y(q));
 always @(posedge clk) q <= d;
endmodule
