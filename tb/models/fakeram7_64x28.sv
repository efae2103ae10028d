// 64x28 macro model
module fakeram7_64x28 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [5:0]     addr_in,
  input  logic [27:0]    wd_in,
  output logic [27:0]    rd_out
);

  logic [27:0]    memory [0:63];
  logic           stuck_bit;

  // plant a stuck-at-1 on bit 0 when the plusarg names this macro
  initial begin
    string pattern;
    string path;
    stuck_bit = 1'b0;
    if ($value$plusargs("sram_fault=%s", pattern)) begin
      path = $sformatf("%m");
      for (int start = 0; start + pattern.len() <= path.len(); start++) begin
        if (path.substr(start, start + pattern.len() - 1) == pattern) begin
          stuck_bit = 1'b1;
        end
      end
      if (stuck_bit) begin
        $display("fakeram7_64x28: stuck-at-1 on bit 0 in %s", path);
      end
    end
  end

  // replace the word on a write and show it on the same edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= wd_in | {27'd0, stuck_bit};
      end else begin
        rd_out <= memory[addr_in] | {27'd0, stuck_bit};
      end
    end
  end

endmodule
