// Statistics bus station
module hpf_stat_station (
  input  logic         core_clk,
  input  logic [263:0] stat_in,
  output logic [263:0] stat_out
);

  // The stations have no reset, so the neighbouring slice's bus keeps
  // flowing while this slice is in reset.
  always_ff @(posedge core_clk) begin
    stat_out <= stat_in;
  end

endmodule
