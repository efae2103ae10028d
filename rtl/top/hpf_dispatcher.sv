// Packet dispatcher
module hpf_dispatcher (
  input  logic         core_clk,
  input  logic         core_reset,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic         beat_tlast,
  input  logic [6:0]   beat_bytes,
  output logic         beat_take,
  output logic         admit_first,
  output logic         admit_beat,

  input  logic [3:0]   slot_free,
  input  logic [8:0]   rows_read,
  input  logic [6:0]   id_released,

  output logic [3:0]   hdr_valid,
  output logic         hdr_first,
  output logic         hdr_tlast,
  output logic [6:0]   hdr_bytes,
  output logic [5:0]   hdr_id,
  output logic [511:0] hdr_data,
  output logic         payload_valid,

  output logic         ids_empty
);

  import hpf_pkg::*;

  logic         even_cycle;
  logic         odd_taken;
  logic [8:0]   rows_allocated;
  logic [8:0]   rows_read_copy;
  logic [8:0]   rows_used;
  logic         row_needed;
  logic [6:0]   id_next;
  logic [6:0]   id_released_copy;
  logic [6:0]   id_released_far;
  logic [6:0]   ids_used;
  logic [3:0]   slot_free_copy;
  logic [3:0]   slot_free_far;
  logic [4:0]   credit [4];
  logic [3:0]   credit_ready;
  logic [1:0]   lane_turn;
  logic [1:0]   lane_pick;
  logic         packet_open;
  logic [1:0]   packet_lane;
  logic [5:0]   packet_id;
  logic [2:0]   beat_count;
  logic         first_beat;

  // follow the buffer's write and read cycles
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      even_cycle <= 1'b0;
    end else begin
      even_cycle <= ~even_cycle;
    end
  end

  // Register the returns from the far side of the slice. IDs and slot
  // credits pass two stages, so that one can sit halfway, and a later return
  // only holds an ID or a slot one cycle longer.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      id_released_far <= '0;
      slot_free_far <= '0;
      rows_read_copy <= '0;
      id_released_copy <= '0;
      slot_free_copy <= '0;
    end else begin
      id_released_far <= id_released;
      slot_free_far <= slot_free;
      rows_read_copy <= rows_read;
      id_released_copy <= id_released_far;
      slot_free_copy <= slot_free_far;
    end
  end

  // Count rows the way the writer pairs beats. A beat taken in an odd cycle
  // opens a row, and one taken in the next even cycle joins it.
  assign rows_used = rows_allocated - rows_read_copy;
  assign row_needed = !even_cycle || !odd_taken;

  // IDs are handed out in arrival order and released in the same order, so
  // the pool of 64 is a ring and needs no free list.
  assign ids_used = id_next - id_released_copy;

  // choose the lane round robin among lanes with a slot credit
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      credit_ready[lane] = credit[lane] != 5'd0;
    end
    lane_pick = lane_turn;
    for (int offset = 3; offset >= 0; offset--) begin
      if (credit_ready[2'(lane_turn + 2'(offset))]) begin
        lane_pick = 2'(lane_turn + 2'(offset));
      end
    end
  end

  // take a beat when its row, ID and lane are available
  assign first_beat = !packet_open;
  assign admit_first = !ids_used[ID_BITS] && (credit_ready != 4'd0);
  assign admit_beat = rows_used <= 9'd254;
  assign beat_take = beat_valid && (!row_needed || !rows_used[8]) && (!first_beat || admit_first);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      odd_taken <= 1'b0;
      rows_allocated <= '0;
      id_next <= '0;
      packet_open <= 1'b0;
      packet_lane <= 2'd0;
      packet_id <= '0;
      beat_count <= 3'd0;
      lane_turn <= 2'd0;
    end else begin
      odd_taken <= !even_cycle && beat_take;
      if (beat_take && row_needed) begin
        rows_allocated <= rows_allocated + 9'd1;
      end
      if (beat_take) begin
        packet_open <= !beat_tlast;
      end
      if (beat_take && first_beat) begin
        id_next <= id_next + 7'd1;
        packet_lane <= lane_pick;
        packet_id <= id_next[5:0];
        beat_count <= 3'd1;
        lane_turn <= lane_pick + 2'd1;
      end else if (beat_take && !beat_count[2]) begin
        beat_count <= beat_count + 3'd1;
      end
    end
  end

  // keep a slot credit per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_credit
    logic spend;

    assign spend = beat_take && first_beat && (lane_pick == 2'(lane));

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        credit[lane] <= 5'(SLOTS);
      end else begin
        credit[lane] <= credit[lane] + {4'd0, slot_free_copy[lane]} - {4'd0, spend};
      end
    end
  end

  // load the dispatch register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      hdr_valid <= 4'd0;
      payload_valid <= 1'b0;
    end else begin
      hdr_valid <= '0;
      if (beat_take && first_beat) begin
        hdr_valid[lane_pick] <= 1'b1;
      end else if (beat_take && !beat_count[2]) begin
        hdr_valid[packet_lane] <= 1'b1;
      end
      payload_valid <= beat_take;
    end
  end

  always_ff @(posedge core_clk) begin
    hdr_first <= first_beat;
    hdr_tlast <= beat_tlast;
    hdr_bytes <= beat_tlast ? beat_bytes : 7'd64;
    hdr_id <= first_beat ? id_next[5:0] : packet_id;
    hdr_data <= beat_data;
  end

  assign ids_empty = ids_used == 7'd0;

endmodule
