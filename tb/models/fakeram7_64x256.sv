// 64x256 macro model
module fakeram7_64x256 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [5:0]     addr_in,
  input  logic [255:0]   wd_in,
  output logic [255:0]   rd_out
);

  logic [255:0]   memory [0:63];
  logic           stuck_one;
  logic           stuck_zero;

  // Look for the pattern's dot-separated parts in the path, in order. A
  // flattened netlist renames the macro's wrapper (u_stack_even becomes
  // \u_u_stack_even.u_macro), so the pattern is not one substring there.
  function automatic bit names(string path, string pattern);
    int from;
    int first;
    string part;
    bit found;
    from = 0;
    first = 0;
    for (int last = 0; last <= pattern.len(); last++) begin
      if (last == pattern.len() || pattern.substr(last, last) == ".") begin
        part = pattern.substr(first, last - 1);
        first = last + 1;
        found = 1'b0;
        for (int start = from; start + part.len() <= path.len(); start++) begin
          if (!found && path.substr(start, start + part.len() - 1) == part) begin
            found = 1'b1;
            from = start + part.len();
          end
        end
        if (!found) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Plant a stuck bit 0 in each macro that the plusarg names. The plusarg
  // holds a comma-separated list of path parts, each stuck at 1 unless it
  // ends in ":0".
  initial begin
    string list;
    string path;
    string entry;
    int first;
    stuck_one = 1'b0;
    stuck_zero = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", list)) begin
      first = 0;
      for (int last = 0; last <= list.len(); last++) begin
        if (last == list.len() || list.substr(last, last) == ",") begin
          entry = list.substr(first, last - 1);
          first = last + 1;
          if (entry.len() > 2 && entry.substr(entry.len() - 2, entry.len() - 1) == ":0") begin
            if (names(path, entry.substr(0, entry.len() - 3))) begin
              stuck_zero = 1'b1;
            end
          end else if (entry.len() > 0 && names(path, entry)) begin
            stuck_one = 1'b1;
          end
        end
      end
      if (stuck_one) begin
        $display("fakeram7_64x256: stuck-at-1 on bit 0 in %s", path);
      end
      if (stuck_zero) begin
        $display("fakeram7_64x256: stuck-at-0 on bit 0 in %s", path);
      end
    end
  end

  // replace the word on a write and show it on the same edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= (wd_in | {255'd0, stuck_one}) & ~{255'd0, stuck_zero};
      end else begin
        rd_out <= (memory[addr_in] | {255'd0, stuck_one}) & ~{255'd0, stuck_zero};
      end
    end
  end

endmodule
