// Memory BIST controller
module hpf_bist_control (
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        bist_start,
  input  logic        slice_idle,
  input  logic        ingress_closed,

  output logic        bist_run,
  input  logic [3:0]  lane_done,
  input  logic [11:0] lane_fail,
  input  logic        filter_done,
  input  logic [9:0]  filter_fail,
  input  logic        buffer_done,
  input  logic [3:0]  buffer_fail,

  output logic        bist_busy,
  output logic        bist_finished,
  output logic [25:0] bist_fail,
  output logic [31:0] bist_cycles
);

  logic engines_done;

  assign engines_done = (lane_done == 4'hF) && filter_done && buffer_done;

  // Wait for the slice to drain behind the closed port, run every engine
  // at once, then collect the fail bits before the engines go idle. The
  // cycle count starts with the test, after the drain.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      bist_busy <= 1'b0;
      bist_finished <= 1'b0;
      bist_run <= 1'b0;
      bist_fail <= '0;
      bist_cycles <= '0;
    end else begin
      if (bist_start && !bist_busy) begin
        bist_busy <= 1'b1;
        bist_finished <= 1'b0;
      end
      if (bist_busy && !bist_run && slice_idle && ingress_closed) begin
        bist_run <= 1'b1;
        bist_cycles <= 32'd0;
      end else if (bist_run) begin
        bist_cycles <= bist_cycles + 32'd1;
      end
      if (bist_run && engines_done) begin
        bist_run <= 1'b0;
        bist_busy <= 1'b0;
        bist_finished <= 1'b1;
        bist_fail <= {filter_fail, lane_fail, buffer_fail};
      end
    end
  end

endmodule
