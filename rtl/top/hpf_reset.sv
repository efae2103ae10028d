// Reset synchronizers and pipeline
module hpf_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,
  output logic partition_rst_n,
  output logic core_reset,
  output logic ingress_port_reset,
  output logic egress_port_reset,
  output logic apb_reset
);

  logic core_sync_n;
  logic core_source_n;
  logic core_stage_n;
  logic apb_sync_n;
  logic apb_source_n;

  // synchronize both edges of the core reset
  hpf_sync #(.WIDTH(1)) u_core_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (core_sync_n)
  );

  // bypass the synchronizer in the scan modes
  assign core_source_n = test_mode ? core_rst_n : core_sync_n;

  // Stage two drives the partition ports, and the partitions register it
  // once more. Stage three matches that depth for the top's own logic, so
  // the whole core domain enters and leaves reset on one edge.
  always_ff @(posedge core_clk) begin
    core_stage_n <= core_source_n;
    partition_rst_n <= core_stage_n;
    core_reset <= ~partition_rst_n;
  end

  // Each handshake output is gated by a copy of stage three of its own, kept
  // apart by synthesis, so that the gate does not wait for the tree that
  // carries the reset to every register of the top.
  (* keep *) logic ingress_copy;
  (* keep *) logic egress_copy;

  always_ff @(posedge core_clk) begin
    ingress_copy <= ~partition_rst_n;
    egress_copy <= ~partition_rst_n;
  end

  assign ingress_port_reset = ingress_copy;
  assign egress_port_reset = egress_copy;

  // synchronize both edges of the APB reset
  hpf_sync #(.WIDTH(1)) u_apb_sync (
    .clk      (pclk),
    .async_in (presetn),
    .sync_out (apb_sync_n)
  );

  assign apb_source_n = test_mode ? presetn : apb_sync_n;
  assign apb_reset = ~apb_source_n;

endmodule
