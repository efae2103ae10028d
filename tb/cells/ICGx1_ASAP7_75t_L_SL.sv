// Clock gate cell models of the LVT and SLVT flavours
//
// The flavours share the RVT cell's function (ICGx1_ASAP7_75t_R.sv). The
// timing ECO after routing swaps cells on failing setup paths to SLVT, clock
// gates included, so a routed netlist can hold any of the three.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
