// Header stack slots
module hpf_lane_slots
  import hpf_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               write_valid,
  input  logic               write_first,
  input  logic               write_tlast,
  input  logic [6:0]         write_bytes,
  input  logic [ID_BITS-1:0] write_id,
  output logic [5:0]         write_row,

  input  logic               take,
  output logic               take_ready,
  output logic               take_queued,
  output logic [3:0]         take_slot,

  input  logic               release_valid,
  input  logic [3:0]         release_slot,

  output logic [2:0]         slot_rows [SLOTS],
  output logic               slot_tlast [SLOTS],
  output logic [8:0]         slot_length [SLOTS],
  output logic [ID_BITS-1:0] slot_id [SLOTS],
  output logic               all_free
);

  logic [SLOTS-1:0] free_mask;
  logic [3:0]       free_slot;
  logic [3:0]       current_slot;
  logic [1:0]       next_beat;
  logic [3:0]       write_slot;
  logic [1:0]       write_beat;

  logic [3:0]       queue [SLOTS];
  logic [3:0]       queue_head;
  logic [3:0]       queue_tail;
  logic [4:0]       queue_count;
  logic             queue_push;
  logic             queue_pop;

  // pick the lowest free slot
  always_comb begin
    free_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (free_mask[slot]) begin
        free_slot = 4'(slot);
      end
    end
  end

  // address the beat
  always_comb begin
    write_slot = write_first ? free_slot : current_slot;
    write_beat = write_first ? 2'd0 : next_beat;
    write_row = {write_slot, write_beat};
  end

  // follow the packet being written
  always_ff @(posedge clk) begin
    if (rst) begin
      current_slot <= '0;
      next_beat <= '0;
    end else if (write_valid) begin
      current_slot <= write_slot;
      next_beat <= write_beat + 2'd1;
    end
  end

  // allocate and release slots
  always_ff @(posedge clk) begin
    if (rst) begin
      free_mask <= '1;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (write_valid && write_first && write_slot == 4'(slot)) begin
          free_mask[slot] <= 1'b0;
        end else if (release_valid && release_slot == 4'(slot)) begin
          free_mask[slot] <= 1'b1;
        end
      end
    end
  end

  assign all_free = &free_mask;

  // record rows written and the packet end
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst) begin
        slot_rows[slot] <= '0;
        slot_tlast[slot] <= 1'b0;
      end else if (write_valid && write_slot == 4'(slot)) begin
        slot_rows[slot] <= {1'b0, write_beat} + 3'd1;
        slot_tlast[slot] <= write_tlast;
      end
    end
  end

  // keep the length and packet ID
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (write_valid && write_slot == 4'(slot)) begin
        if (write_tlast) begin
          slot_length[slot] <= {1'b0, write_beat, 6'd0} + {2'd0, write_bytes};
        end
        if (write_first) begin
          slot_id[slot] <= write_id;
        end
      end
    end
  end

  // hand slots to contexts in arrival order
  always_comb begin
    take_queued = queue_count != '0;
    take_ready = take_queued || (write_valid && write_first);
    take_slot = take_queued ? queue[queue_head] : free_slot;
  end

  // pop the slot taken and queue a new packet that no context takes
  always_comb begin
    queue_pop = take && take_queued;
    queue_push = write_valid && write_first && !(take && !take_queued);
  end

  // keep the queue of written slots
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 4'd1;
      end
      queue_count <= queue_count + {4'd0, queue_push} - {4'd0, queue_pop};
    end
  end

  // store the queue entries
  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= write_slot;
    end
  end

endmodule
