// Filter slot arbiter
module hpf_filter_arbiter (
  input  logic       core_clk,
  input  logic       reset_n,
  input  logic [3:0] request,
  input  logic       config_request,
  output logic [3:0] grant,
  output logic       config_grant
);

  // A configuration write takes the slot when no lane asks for it, or
  // once it has waited this many cycles.
  localparam int CONFIG_WAIT = 16;

  logic [1:0] last;
  logic [4:0] wait_count;
  logic [1:0] lane;

  // pick the slot owner
  always_comb begin
    config_grant = config_request && (request == 4'b0000 || wait_count == 5'(CONFIG_WAIT));
    grant = 4'b0000;
    for (int step = 4; step >= 1; step--) begin
      lane = last + 2'(step);
      if (request[lane]) begin
        grant = 4'b0001 << lane;
      end
    end
    if (config_grant) begin
      grant = 4'b0000;
    end
  end

  // round-robin pointer
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      last <= 2'd3;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (grant[index]) begin
          last <= 2'(index);
        end
      end
    end
  end

  // configuration wait count
  always_ff @(posedge core_clk) begin
    if (!reset_n || !config_request || config_grant) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 5'd1;
    end
  end

endmodule
