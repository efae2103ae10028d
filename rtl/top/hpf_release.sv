// Release and egress
module hpf_release (
  input  logic          core_clk,
  input  logic          core_reset,
  input  logic          port_reset,
  input  logic          scan_en,

  input  logic          vd_valid,
  input  logic [5:0]    vd_id,
  input  logic [1:0]    vd_verdict,
  input  logic [15:0]   vd_tag,

  input  logic          last_valid,
  input  logic [5:0]    last_id,
  input  logic [6:0]    last_bytes,

  output logic          read_request,
  input  logic          read_issue,
  input  logic          read_capture,
  input  logic [3:0]    read_sideband,
  input  logic [1023:0] read_data,

  input  logic          bist_active,
  output logic [1023:0] bist_capture,

  output logic          egr_tvalid,
  input  logic          egr_tready,
  output logic [511:0]  egr_tdata,
  output logic [63:0]   egr_tkeep,
  output logic          egr_tlast,
  output logic [1:0]    egr_verdict,
  output logic [15:0]   egr_tag,

  output logic [6:0]    id_released
);

  logic         verdict_valid;
  logic [5:0]   verdict_id;
  logic [1:0]   verdict_code;
  logic [15:0]  verdict_tag;

  logic [63:0]  table_valid;
  logic [1:0]   table_verdict [64];
  logic [15:0]  table_tag [64];
  logic [6:0]   last_count [64];

  logic [1023:0] row_data [3];
  logic [3:0]    row_sideband [3];
  logic [2:0]    row_clock;
  logic [1:0]    head;
  logic [1:0]    tail;
  logic [1:0]    rows_held;
  logic          read_pending;
  logic          first_taken;

  logic [6:0]   move_id;
  logic [5:0]   head_id;
  logic [3:0]   head_sideband;
  logic         head_valid;
  logic         second_half;
  logic         row_done;
  logic [511:0] head_data;
  logic         head_tlast;
  logic         verdict_bypass;
  logic         verdict_ready;
  logic [1:0]   head_verdict;
  logic [15:0]  head_tag;
  logic         move;
  logic [6:0]   head_bytes;
  logic [63:0]  head_keep;

  logic         egress_valid;
  logic         egress_finished;

  logic [1:0]   entry_count;
  logic         write_pointer;
  logic         read_pointer;
  logic         pop;
  logic [1:0]   entry_clock;
  logic [1:0]   entry_tlast;
  logic [511:0] entry_data [2];
  logic [63:0]  entry_keep [2];
  logic [1:0]   entry_verdict [2];
  logic [15:0]  entry_tag [2];

  // register the verdict from the filter
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= vd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    verdict_id <= vd_id;
    verdict_code <= vd_verdict;
    verdict_tag <= vd_tag;
  end

  // Keep verdicts and last-beat byte counts per packet ID. The entries load
  // by a plain enable: with a clock gate for each entry, 128 gates joined the
  // partitions on the top tree's macro branch, and their registers missed
  // hold by up to 150 ps after the tree (hpf_top-r9).
  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    logic [1:0]  verdict;
    logic [15:0] tag;
    logic [6:0]  count;

    always_ff @(posedge core_clk) begin
      if (verdict_valid && (verdict_id == 6'(entry))) begin
        verdict <= verdict_code;
        tag <= verdict_tag;
      end
    end

    assign table_verdict[entry] = verdict;
    assign table_tag[entry] = tag;

    always_ff @(posedge core_clk) begin
      if (last_valid && (last_id == 6'(entry))) begin
        count <= last_bytes;
      end
    end

    assign last_count[entry] = count;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        table_valid[entry] <= 1'b0;
      end else if (verdict_valid && (verdict_id == 6'(entry))) begin
        table_valid[entry] <= 1'b1;
      end else if (egress_finished && (id_released[5:0] == 6'(entry))) begin
        table_valid[entry] <= 1'b0;
      end
    end
  end

  // reserve a queue row for every read, counting reads in flight
  assign read_request = ({1'b0, rows_held} + {2'd0, read_pending}) < 3'd3;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_pending <= 1'b0;
    end else if (read_issue) begin
      read_pending <= 1'b1;
    end else if (read_capture) begin
      read_pending <= 1'b0;
    end
  end

  // Capture read rows straight from the macros. Row 0 is the BIST compare
  // register, so it loads on every cycle of a test.
  for (genvar row = 0; row < 3; row++) begin : g_row
    localparam logic [1:0] ROW_INDEX = 2'(row);

    logic          capture;
    logic          load;
    logic [1023:0] data;

    assign capture = read_capture && (tail == ROW_INDEX);
    assign load = bist_active ? (ROW_INDEX == 2'd0) : capture;

    hpf_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (row_clock[row])
    );

    always_ff @(posedge row_clock[row]) begin
      data <= read_data;
    end

    assign row_data[row] = data;

    always_ff @(posedge core_clk) begin
      if (capture) begin
        row_sideband[row] <= read_sideband;
      end
    end
  end

  assign bist_capture = row_data[0];

  // pick the head beat, skipping empty halves
  assign head_id = move_id[5:0];
  assign head_valid = rows_held != 2'd0;
  assign head_sideband = row_sideband[head];
  assign second_half = !head_sideband[0] || first_taken;
  assign row_done = second_half || !head_sideband[2];
  assign head_data = second_half ? row_data[head][1023:512] : row_data[head][511:0];
  assign head_tlast = second_half ? head_sideband[3] : head_sideband[1];

  // take the verdict from the table or from this cycle's input register
  assign verdict_bypass = verdict_valid && (verdict_id == head_id);
  assign verdict_ready = table_valid[head_id] || verdict_bypass;
  assign head_verdict = verdict_bypass ? verdict_code : table_verdict[head_id];
  assign head_tag = verdict_bypass ? verdict_tag : table_tag[head_id];

  // build tkeep for the last beat
  assign head_bytes = last_count[head_id];

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      head_keep[index] = !head_tlast || (7'(index) < head_bytes);
    end
  end

  // Move the head beat when an egress entry is free. The egress pair is
  // written and read in turn; whether an entry is free depends only on
  // registers, so egr_tready reaches the pointers and the count alone and
  // not the load enables of the egress data.
  assign move = head_valid && verdict_ready && (entry_count != 2'd2);
  assign egress_valid = entry_count != 2'd0;
  assign pop = egress_valid && egr_tready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      head <= 2'd0;
      tail <= 2'd0;
      rows_held <= 2'd0;
      first_taken <= 1'b0;
      move_id <= '0;
    end else begin
      if (read_capture) begin
        tail <= (tail == 2'd2) ? 2'd0 : tail + 2'd1;
      end
      rows_held <= rows_held + {1'b0, read_capture} - {1'b0, move && row_done};
      if (move && row_done) begin
        head <= (head == 2'd2) ? 2'd0 : head + 2'd1;
        first_taken <= 1'b0;
      end else if (move) begin
        first_taken <= 1'b1;
      end
      if (move && head_tlast) begin
        move_id <= move_id + 7'd1;
      end
    end
  end

  // egress pair: count and pointers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      entry_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      entry_count <= entry_count + {1'b0, move} - {1'b0, pop};
      if (move) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // egress pair: one entry for each pointer value
  for (genvar entry = 0; entry < 2; entry++) begin : g_egress
    logic load;

    assign load = move && (write_pointer == 1'(entry));

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        entry_tlast[entry] <= 1'b0;
      end else if (load) begin
        entry_tlast[entry] <= head_tlast;
      end
    end

    hpf_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[entry])
    );

    logic [511:0] data;
    logic [63:0]  keep;
    logic [1:0]   verdict;
    logic [15:0]  tag;

    always_ff @(posedge entry_clock[entry]) begin
      data <= head_data;
      keep <= head_keep;
      verdict <= head_verdict;
      tag <= head_tag;
    end

    assign entry_data[entry] = data;
    assign entry_keep[entry] = keep;
    assign entry_verdict[entry] = verdict;
    assign entry_tag[entry] = tag;
  end

  assign egr_tdata = entry_data[read_pointer];
  assign egr_tkeep = entry_keep[read_pointer];
  assign egr_tlast = entry_tlast[read_pointer];
  assign egr_verdict = entry_verdict[read_pointer];
  assign egr_tag = entry_tag[read_pointer];
  assign egr_tvalid = egress_valid && !port_reset;

  // free the packet ID and its verdict once the last beat is taken
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      egress_finished <= 1'b0;
      id_released <= '0;
    end else begin
      egress_finished <= egr_tvalid && egr_tready && egr_tlast;
      if (egress_finished) begin
        id_released <= id_released + 7'd1;
      end
    end
  end

endmodule
