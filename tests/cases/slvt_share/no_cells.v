// Netlist whose module holds macros alone
module hpf_lane (clk);
 input clk;

 fakeram7_64x256 \u_stack_even.u_macro  (.clk(clk));
endmodule
