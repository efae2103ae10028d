// Pipeline station
module hpf_station #(
  parameter int CONTROL_BITS = 1,
  parameter int DATA_BITS = 1
) (
  input  logic                    core_clk,
  input  logic                    core_reset,
  input  logic [CONTROL_BITS-1:0] control_in,
  input  logic [DATA_BITS-1:0]    data_in,
  output logic [CONTROL_BITS-1:0] control_out,
  output logic [DATA_BITS-1:0]    data_out
);

  // register control bits under reset
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      control_out <= '0;
    end else begin
      control_out <= control_in;
    end
  end

  // register data without reset
  always_ff @(posedge core_clk) begin
    data_out <= data_in;
  end

endmodule
