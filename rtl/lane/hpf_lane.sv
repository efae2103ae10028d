// Parser lane
module hpf_lane
  import hpf_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,

  input  logic                   hdr_valid,
  input  logic                   hdr_first,
  input  logic                   hdr_tlast,
  input  logic [6:0]             hdr_bytes,
  input  logic [ID_BITS-1:0]     hdr_id,
  input  logic [511:0]           hdr_data,
  output logic                   slot_free,

  output logic                   fv_valid,
  output logic [ID_BITS-1:0]     fv_id,
  output logic [2:0]             fv_status,
  output logic [255:0]           fv_data,
  input  logic                   fv_credit,

  input  logic                   cfg_valid,
  input  logic [9:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_done,

  input  logic                   bist_run,
  output logic                   bist_done,
  output logic [2:0]             bist_fail,
  output logic                   idle
);

  // rule layout: mask 25:18, scale 17:16, shift 15:13, byte 12:8, base 7:0
  typedef struct packed {
    logic [3:0]  slot;
    logic [5:0]  state;
    logic [7:0]  offset;
    logic [2:0]  step;
    logic [4:0]  key1;
    logic [4:0]  key0;
    logic [25:0] rule;
  } walk_t;

  typedef enum logic [1:0] {
    CONTEXT_IDLE,
    CONTEXT_WAIT,
    CONTEXT_BUSY,
    CONTEXT_HOLD
  } phase_t;

  localparam int CREDIT_BITS = $clog2(FV_CREDITS + 1);

  // bytes of a slot that a window may reach: the window at 32k needs row
  // min(ceil(k/2), 3) of the slot
  function automatic logic [8:0] window_room(input logic [2:0] rows, input logic tlast);
    if (tlast || rows == 3'd4) begin
      return 9'd256;
    end else if (rows == 3'd0) begin
      return 9'd0;
    end else begin
      return {rows[1:0], 6'd0} - 9'd32;
    end
  endfunction

  logic                   reset_n_q;
  logic                   rst;

  logic                   hdr_valid_q;
  logic                   hdr_first_q;
  logic                   hdr_tlast_q;
  logic [6:0]             hdr_bytes_q;
  logic [ID_BITS-1:0]     hdr_id_q;
  logic [511:0]           hdr_data_q;

  logic                   cfg_valid_q;
  logic [9:0]             cfg_addr_q;
  logic [31:0]            cfg_wdata_q;
  logic                   fv_credit_q;
  logic                   bist_run_q;
  logic                   bist_run_last;
  logic                   bist_start;

  logic                   table_write;
  logic                   action_write;
  logic                   start_keys_write;
  logic                   start_rule_write;
  logic [9:0]             start_keys;
  logic [25:0]            start_rule;
  logic                   action_pending;
  logic [3:0]             action_wait;
  logic                   action_force;
  logic                   action_go;

  logic                   march_active;
  logic [5:0]             march_addr;
  logic                   march_write;
  logic                   march_read;
  logic                   march_data;
  logic [1:0]             march_pass;
  logic                   march_check;
  logic                   march_expect;
  logic                   march_done;
  logic                   collar_active;
  logic [5:0]             collar_addr;
  logic                   collar_write;
  logic                   collar_read;
  logic                   collar_data;
  logic [1:0]             collar_pass;
  logic                   collar_op;

  logic [5:0]             write_row;
  logic                   slot_take;
  logic                   take_ready;
  logic                   take_queued;
  logic [3:0]             take_slot;
  logic                   release_valid;
  logic [3:0]             release_slot;
  logic [2:0]             slot_rows [SLOTS];
  logic                   slot_tlast [SLOTS];
  logic [8:0]             slot_length [SLOTS];
  logic [ID_BITS-1:0]     slot_id [SLOTS];
  logic                   all_free;

  phase_t                 phase [2];
  walk_t                  walk [2];
  logic [255:0]           vector [2];
  logic [1:0]             vector_empty;
  logic [255:0]           hold_vector;
  logic [2:0]             hold_status [2];
  logic [ID_BITS-1:0]     hold_id [2];

  logic [1:0]             wait_ready;
  logic [1:0]             wait_end;
  logic [1:0]             wait_finish;
  logic                   wait_pick;
  logic                   wait_turn;
  logic [1:0]             take;
  logic [1:0]             hold_ready;
  logic                   hold_pick;
  logic                   hold_send;

  logic                   port_open;
  logic                   own_match;
  logic                   own_wait;
  logic                   match_issue;
  logic                   issue;
  walk_t                  start_walk;
  walk_t                  next_walk;
  walk_t                  issue_walk;

  logic                   even_ce;
  logic                   even_we;
  logic [5:0]             even_addr;
  logic [255:0]           even_rdata;
  logic                   odd_ce;
  logic                   odd_we;
  logic [5:0]             odd_addr;
  logic [255:0]           odd_rdata;
  logic                   action_ce;
  logic                   action_we;
  logic [5:0]             action_addr;
  logic [27:0]            action_wdata;
  logic [27:0]            action_rdata;

  logic                   read_valid;
  logic                   read_context;
  logic                   read_bist;
  walk_t                  read_walk;
  logic                   read_tlast;
  logic [8:0]             read_limit;
  logic [8:0]             read_room;
  logic [8:0]             read_window;
  logic [8:0]             read_base_offset;
  logic [5:0]             read_room_end;
  logic [5:0]             read_room_length;
  logic [31:0]            read_used;
  logic                   read_past_end;
  logic                   read_past_length;
  logic [31:0]            read_keep;
  logic [511:0]           window;
  logic [255:0]           aligned;
  logic [5:0]             pick_position [5];
  logic [7:0]             pick_byte [5];
  logic [7:0]             length_field;
  logic [10:0]            length_scaled;
  logic [31:0]            key_q;
  logic [10:0]            length_q;

  logic [255:0]           header_q;
  logic [27:0]            action_q;
  logic                   match_valid;
  logic                   match_context;
  walk_t                  match_walk;
  logic [7:0]             match_base_offset;
  logic signed [11:0]     match_limit_end;
  logic signed [11:0]     match_limit_length;
  logic signed [11:0]     match_limit_window;
  logic [5:0]             match_room_end;
  logic [5:0]             match_room_length;
  logic                   match_past_end;
  logic                   match_past_length;

  logic                   table_proceed;
  logic                   table_accept;
  logic                   table_reject;
  logic [5:0]             next_state;
  logic [9:0]             next_keys;
  logic [25:0]            next_rule;
  logic signed [11:0]     length_signed;
  logic [7:0]             next_offset;
  logic [2:0]             next_window;
  logic [255:0]           extract_in;
  logic [255:0]           extract_out;
  logic                   extract_past_end;
  logic                   extract_past_length;
  logic                   truncated_flag;
  logic                   short_flag;
  logic                   early_end;
  logic                   ends;
  logic [2:0]             status;
  logic                   window_ok;
  logic                   match_go;
  logic                   go;
  logic                   stop_issue;
  logic [5:0]             stop_even_row;
  logic [5:0]             stop_odd_row;
  logic [5:0]             stop_state;
  logic [5:0]             next_even_row;
  logic [5:0]             next_odd_row;
  logic                   even_ce_stop;
  logic                   odd_ce_stop;
  logic                   action_ce_stop;
  logic [5:0]             even_addr_stop;
  logic [5:0]             odd_addr_stop;
  logic [5:0]             action_addr_stop;
  logic                   restart_ready;
  logic                   direct_send;
  logic                   send;

  logic [CREDIT_BITS-1:0] credits;

  assign scan_out = '0;

  // register the reset once
  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  assign rst = !reset_n_q;

  // register the header port
  always_ff @(posedge core_clk) begin
    if (rst) begin
      hdr_valid_q <= 1'b0;
    end else begin
      hdr_valid_q <= hdr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    hdr_first_q <= hdr_first;
    hdr_tlast_q <= hdr_tlast;
    hdr_bytes_q <= hdr_bytes;
    hdr_id_q <= hdr_id;
  end

  // The header data register doubles as the BIST write-data collar, so the
  // background reaches the banks without a gate ahead of the write pins.
  always_ff @(posedge core_clk) begin
    hdr_data_q <= march_active ? {512{march_data}} : hdr_data;
  end

  // register the config, credit and BIST ports
  always_ff @(posedge core_clk) begin
    if (rst) begin
      cfg_valid_q <= 1'b0;
      fv_credit_q <= 1'b0;
      bist_run_q <= 1'b0;
      bist_run_last <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      fv_credit_q <= fv_credit;
      bist_run_q <= bist_run;
      bist_run_last <= bist_run_q;
    end
  end

  // Hold the address and data until the next write, because the table's
  // gated flops and a waiting action write read them after the pulse.
  always_ff @(posedge core_clk) begin
    if (cfg_valid) begin
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  assign bist_start = bist_run_q && !bist_run_last;

  // decode the config word
  always_comb begin
    table_write = cfg_valid_q && cfg_addr_q[9:8] == 2'b00;
    action_write = cfg_valid_q && cfg_addr_q[9:6] == 4'b0100;
    start_keys_write = cfg_valid_q && cfg_addr_q == 10'h140;
    start_rule_write = cfg_valid_q && cfg_addr_q == 10'h141;
  end

  // write the start words
  always_ff @(posedge core_clk) begin
    if (rst) begin
      start_keys <= '0;
      start_rule <= '0;
    end else begin
      if (start_keys_write) begin
        start_keys <= {cfg_wdata_q[12:8], cfg_wdata_q[4:0]};
      end
      if (start_rule_write) begin
        start_rule <= {cfg_wdata_q[31:24], cfg_wdata_q[21:20], cfg_wdata_q[18:16], cfg_wdata_q[12:8], cfg_wdata_q[7:0]};
      end
    end
  end

  // count how long an action write has waited
  always_ff @(posedge core_clk) begin
    if (rst) begin
      action_pending <= 1'b0;
      action_wait <= '0;
    end else if (action_go) begin
      action_pending <= 1'b0;
      action_wait <= '0;
    end else if (action_write) begin
      action_pending <= 1'b1;
      action_wait <= '0;
    end else if (action_pending && action_wait != 4'd15) begin
      action_wait <= action_wait + 4'd1;
    end
  end

  assign action_force = action_pending && action_wait == 4'd15;

  // acknowledge config writes
  always_ff @(posedge core_clk) begin
    if (rst) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= (cfg_valid_q && !action_write) || action_go;
    end
  end

  // transition table
  hpf_lane_table u_table (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_valid  (table_write),
    .write_entry  (cfg_addr_q[7:3]),
    .write_word   (cfg_addr_q[2:0]),
    .write_data   (cfg_wdata_q),
    .clear        (bist_start),
    .lookup_state (read_walk.state),
    .key          (key_q),
    .proceed      (table_proceed),
    .accept       (table_accept),
    .reject       (table_reject),
    .next_state   (next_state),
    .next_keys    (next_keys),
    .next_rule    (next_rule)
  );

  // header stack slots
  hpf_lane_slots u_slots (
    .clk           (core_clk),
    .rst           (rst),
    .write_valid   (hdr_valid_q),
    .write_first   (hdr_first_q),
    .write_tlast   (hdr_tlast_q),
    .write_bytes   (hdr_bytes_q),
    .write_id      (hdr_id_q),
    .write_row     (write_row),
    .take          (slot_take),
    .take_ready    (take_ready),
    .take_queued   (take_queued),
    .take_slot     (take_slot),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .slot_rows     (slot_rows),
    .slot_tlast    (slot_tlast),
    .slot_length   (slot_length),
    .slot_id       (slot_id),
    .all_free      (all_free)
  );

  // March C- over the even bank, the odd bank, then the actions
  hpf_march #(
    .ADDR_BITS (6),
    .LATENCY   (3),
    .PASSES    (3)
  ) u_march (
    .clk        (core_clk),
    .rst        (rst),
    .run        (bist_run_q),
    .active     (march_active),
    .addr       (march_addr),
    .write      (march_write),
    .read       (march_read),
    .data_bit   (march_data),
    .pass       (march_pass),
    .check      (march_check),
    .expect_bit (march_expect),
    .done       (march_done)
  );

  // register the collar inputs
  always_ff @(posedge core_clk) begin
    if (rst) begin
      collar_active <= 1'b0;
    end else begin
      collar_active <= march_active;
    end
  end

  always_ff @(posedge core_clk) begin
    collar_addr <= march_addr;
    collar_write <= march_write;
    collar_read <= march_read;
    collar_data <= march_data;
    collar_pass <= march_pass;
  end

  assign collar_op = collar_write || collar_read;

  // compare the captured words
  always_ff @(posedge core_clk) begin
    if (rst || bist_start) begin
      bist_fail <= '0;
    end else if (march_check) begin
      if (march_pass == 2'd0 && header_q != {256{march_expect}}) begin
        bist_fail[0] <= 1'b1;
      end
      if (march_pass == 2'd1 && header_q != {256{march_expect}}) begin
        bist_fail[1] <= 1'b1;
      end
      if (march_pass == 2'd2 && action_q != {28{march_expect}}) begin
        bist_fail[2] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      bist_done <= 1'b0;
    end else begin
      bist_done <= march_done;
    end
  end

  // check the windows of waiting contexts
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      wait_end[c] = phase[c] == CONTEXT_WAIT
                  && slot_tlast[walk[c].slot]
                  && {1'b0, walk[c].offset} >= slot_length[walk[c].slot];
      wait_ready[c] = phase[c] == CONTEXT_WAIT
                    && !wait_end[c]
                    && {1'b0, walk[c].offset} < window_room(slot_rows[walk[c].slot], slot_tlast[walk[c].slot]);
    end
    wait_finish[0] = wait_end[0] && !match_valid;
    wait_finish[1] = wait_end[1] && !match_valid && !wait_end[0];
    wait_pick = (wait_ready[0] && wait_ready[1]) ? wait_turn : wait_ready[1];
  end

  // give idle contexts the oldest written slot
  always_comb begin
    take[0] = phase[0] == CONTEXT_IDLE && take_ready;
    take[1] = phase[1] == CONTEXT_IDLE && take_ready && phase[0] != CONTEXT_IDLE;
  end

  // pick a held vector to send
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      hold_ready[c] = phase[c] == CONTEXT_HOLD;
    end
    hold_pick = !hold_ready[0];
    hold_send = (hold_ready != '0) && credits != '0;
  end

  // schedule the port
  always_comb begin
    port_open = !collar_active && !hdr_valid_q && !action_force;
    own_match = port_open && match_valid;
    own_wait = port_open && !match_valid && wait_ready != '0;
    action_go = !collar_active && action_pending && (hdr_valid_q || action_force || (port_open && !match_valid && wait_ready == '0));
  end

  // add the length to the offset
  always_comb begin
    length_signed = $signed({1'b0, length_q});
    next_offset = match_base_offset + length_q[7:0];
    next_window = next_offset[7:5];
  end

  // extract fields into the context's vector
  assign extract_in = vector_empty[match_context] ? '0 : vector[match_context];

  hpf_lane_extract u_extract (
    .header      (header_q),
    .action      (action_q),
    .vector_in   (extract_in),
    .room_end    (match_room_end),
    .room_length (match_room_length),
    .vector_out  (extract_out),
    .past_end    (extract_past_end),
    .past_length (extract_past_length)
  );

  // flag used bytes past byte 255 or past the packet
  always_comb begin
    truncated_flag = match_past_end || extract_past_end;
    short_flag = match_past_length || extract_past_length;
  end

  // find the ends that need no table answer
  always_comb begin
    early_end = truncated_flag
             || short_flag
             || match_walk.step == 3'd7
             || length_signed >= match_limit_end
             || length_signed >= match_limit_length;
    window_ok = length_signed < match_limit_window;
  end

  assign ends = early_end || !table_proceed;

  // rank the end conditions
  always_comb begin
    status = STATUS_ACCEPTED;
    if (truncated_flag) begin
      status = STATUS_TRUNCATED;
    end else if (short_flag) begin
      status = STATUS_SHORT;
    end else if (table_accept) begin
      status = STATUS_ACCEPTED;
    end else if (table_reject) begin
      status = STATUS_REJECTED;
    end else if (match_walk.step == 3'd7) begin
      status = STATUS_TOO_DEEP;
    end else if (length_signed >= match_limit_end) begin
      status = STATUS_TRUNCATED;
    end else if (length_signed >= match_limit_length) begin
      status = STATUS_SHORT;
    end
  end

  // start a new walk from the same context when its vector can leave at once
  always_comb begin
    restart_ready = take_queued
                  && credits != '0
                  && phase[!match_context] != CONTEXT_HOLD
                  && phase[!match_context] != CONTEXT_IDLE;
    direct_send = match_valid && ends && credits != '0 && hold_ready == '0;
    send = direct_send || hold_send;
    match_go = own_match && !early_end;
    go = match_go && table_proceed;
    stop_issue = own_wait || (own_match && restart_ready);
    match_issue = own_match && (go ? window_ok : restart_ready);
    issue = go ? window_ok : stop_issue;
    slot_take = (match_valid && ends && restart_ready) || take != '0;
  end

  // form the walks that can issue
  always_comb begin
    start_walk = '0;
    start_walk.slot = take_slot;
    start_walk.state = STATE_START;
    start_walk.key0 = start_keys[4:0];
    start_walk.key1 = start_keys[9:5];
    start_walk.rule = start_rule;
    next_walk = match_walk;
    next_walk.state = next_state;
    next_walk.offset = next_offset[7:0];
    next_walk.step = match_walk.step + 3'd1;
    next_walk.key0 = next_keys[4:0];
    next_walk.key1 = next_keys[9:5];
    next_walk.rule = next_rule;
  end

  // carry the issuing walk into the read cycle
  always_comb begin
    if (own_match && ends) begin
      issue_walk = start_walk;
    end else if (own_match) begin
      issue_walk = next_walk;
    end else begin
      issue_walk = walk[wait_pick];
    end
    if (collar_active) begin
      issue_walk.offset = {2'd0, collar_pass[0], 5'd0};
    end
  end

  // address the next window and a restarted or waiting walk
  always_comb begin
    next_even_row = {match_walk.slot, next_window[2:1]} + {5'd0, next_window[0]};
    next_odd_row = {match_walk.slot, next_window[2:1]};
    if (own_match) begin
      stop_even_row = {take_slot, 2'd0};
      stop_odd_row = {take_slot, 2'd0};
      stop_state = STATE_START;
    end else begin
      stop_even_row = {walk[wait_pick].slot, walk[wait_pick].offset[7:6]} + {5'd0, walk[wait_pick].offset[5]};
      stop_odd_row = {walk[wait_pick].slot, walk[wait_pick].offset[7:6]};
      stop_state = walk[wait_pick].state;
    end
  end

  // settle the port mux for a walk that stops
  always_comb begin
    even_ce_stop = collar_active ? collar_op && collar_pass == 2'd0 : hdr_valid_q || stop_issue;
    odd_ce_stop = collar_active ? collar_op && collar_pass == 2'd1 : hdr_valid_q || stop_issue;
    even_addr_stop = collar_active ? collar_addr : hdr_valid_q ? write_row : stop_even_row;
    odd_addr_stop = collar_active ? collar_addr : hdr_valid_q ? write_row : stop_odd_row;
    action_ce_stop = collar_active ? collar_op && collar_pass == 2'd2 : action_go || stop_issue;
    action_addr_stop = collar_active ? collar_addr : action_go ? cfg_addr_q[5:0] : stop_state;
  end

  // The table's answer is the last signal to settle in the match cycle, so
  // it only picks between the two finished pin settings. A walk that goes on
  // owns the port, so no write or BIST access can share the cycle.
  always_comb begin
    even_ce = go ? window_ok : even_ce_stop;
    odd_ce = go ? window_ok : odd_ce_stop;
    even_we = collar_active ? collar_write : hdr_valid_q;
    odd_we = collar_active ? collar_write : hdr_valid_q;
    even_addr = go ? next_even_row : even_addr_stop;
    odd_addr = go ? next_odd_row : odd_addr_stop;
    action_ce = go ? window_ok : action_ce_stop;
    action_we = collar_active ? collar_write : action_go;
    action_addr = go ? next_state : action_addr_stop;
    action_wdata = collar_active ? {28{collar_data}} : cfg_wdata_q[27:0];
  end

  // header stack banks and extract actions
  hpf_sram_64x256 u_stack_even (
    .clk   (core_clk),
    .ce    (even_ce),
    .we    (even_we),
    .addr  (even_addr),
    .wdata (hdr_data_q[255:0]),
    .rdata (even_rdata)
  );

  hpf_sram_64x256 u_stack_odd (
    .clk   (core_clk),
    .ce    (odd_ce),
    .we    (odd_we),
    .addr  (odd_addr),
    .wdata (hdr_data_q[511:256]),
    .rdata (odd_rdata)
  );

  hpf_sram_64x28 u_actions (
    .clk   (core_clk),
    .ce    (action_ce),
    .we    (action_we),
    .addr  (action_addr),
    .wdata (action_wdata),
    .rdata (action_rdata)
  );

  // follow the issued read
  always_ff @(posedge core_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      wait_turn <= 1'b0;
    end else begin
      read_valid <= issue;
      if (own_wait) begin
        wait_turn <= !wait_pick;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    read_context <= own_match ? match_context : wait_pick;
    read_bist <= collar_active;
    read_walk <= issue_walk;
  end

  // bound the window by the packet and by byte 255
  always_comb begin
    read_tlast = slot_tlast[read_walk.slot];
    read_limit = read_tlast ? slot_length[read_walk.slot] : 9'd256;
    read_room = read_limit - {1'b0, read_walk.offset};
    read_window = window_room(slot_rows[read_walk.slot], read_tlast);
    read_base_offset = {1'b0, read_walk.offset} + {1'b0, read_walk.rule[7:0]};
    read_room_end = (read_walk.offset > 8'd224) ? 6'(9'd256 - {1'b0, read_walk.offset}) : 6'd32;
    read_room_length = (read_room > 9'd32) ? 6'd32 : 6'(read_room);
    for (int index = 0; index < 32; index++) begin
      read_keep[index] = read_bist || 9'(index) < read_room;
    end
  end

  // Flag the key and length bytes here, a cycle ahead of the extract bytes.
  // A key byte past H[31] reads as zero and is not a header byte, so it never
  // sets a flag.
  always_comb begin
    read_used = '0;
    read_used[read_walk.key0] = 1'b1;
    read_used[read_walk.key1] = 1'b1;
    if (read_walk.key0 != 5'd31) begin
      read_used[read_walk.key0 + 5'd1] = 1'b1;
    end
    if (read_walk.key1 != 5'd31) begin
      read_used[read_walk.key1 + 5'd1] = 1'b1;
    end
    if (read_walk.rule[25:18] != '0) begin
      read_used[read_walk.rule[12:8]] = 1'b1;
    end
    read_past_end = 1'b0;
    read_past_length = 1'b0;
    for (int index = 0; index < 32; index++) begin
      if (read_used[index] && 6'(index) >= read_room_end) begin
        read_past_end = 1'b1;
      end
      if (read_used[index] && 6'(index) >= read_room_length) begin
        read_past_length = 1'b1;
      end
    end
  end

  hpf_lane_align u_align (
    .even_data (even_rdata),
    .odd_data  (odd_rdata),
    .odd_first (read_walk.offset[5]),
    .rotate    (read_walk.offset[4:0]),
    .keep      (read_keep),
    .window    (window),
    .header    (aligned)
  );

  // Take the key and length bytes straight from the window rather than from
  // the aligned header, so the match cycle starts from registered values.
  // Positions 0 to 3 are the key bytes, 4 the length byte.
  always_comb begin
    pick_position[0] = {1'b0, read_walk.key0};
    pick_position[1] = {1'b0, read_walk.key0} + 6'd1;
    pick_position[2] = {1'b0, read_walk.key1};
    pick_position[3] = {1'b0, read_walk.key1} + 6'd1;
    pick_position[4] = {1'b0, read_walk.rule[12:8]};
    for (int pick = 0; pick < 5; pick++) begin
      if (pick_position[pick][5] || !read_keep[pick_position[pick][4:0]]) begin
        pick_byte[pick] = 8'd0;
      end else begin
        pick_byte[pick] = 8'(window >> {pick_position[pick] + {1'b0, read_walk.offset[4:0]}, 3'd0});
      end
    end
  end

  // scale the length field
  always_comb begin
    length_field = (pick_byte[4] >> read_walk.rule[15:13]) & read_walk.rule[25:18];
    length_scaled = {3'd0, length_field} << read_walk.rule[17:16];
  end

  // capture the header, action, key and length without an enable
  always_ff @(posedge core_clk) begin
    header_q <= aligned;
    action_q <= action_rdata;
    key_q <= {pick_byte[0], pick_byte[1], pick_byte[2], pick_byte[3]};
    length_q <= length_scaled;
  end

  // The offset and the base are folded into thresholds here, so the match
  // cycle compares the scaled length field with no adder ahead of the window
  // check and the end decision.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    match_context <= read_context;
    match_walk <= read_walk;
    match_base_offset <= read_base_offset[7:0];
    match_limit_end <= 12'sd256 - $signed({3'd0, read_base_offset});
    match_limit_length <= $signed({3'd0, read_limit}) - $signed({3'd0, read_base_offset});
    match_limit_window <= $signed({3'd0, read_window}) - $signed({3'd0, read_base_offset});
    match_room_end <= read_room_end;
    match_room_length <= read_room_length;
    match_past_end <= read_past_end;
    match_past_length <= read_past_length;
  end

  // free the slot of a finished walk
  always_comb begin
    release_valid = (match_valid && ends) || wait_finish != '0;
    if (match_valid && ends) begin
      release_slot = match_walk.slot;
    end else if (wait_finish[0]) begin
      release_slot = walk[0].slot;
    end else begin
      release_slot = walk[1].slot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      slot_free <= 1'b0;
    end else begin
      slot_free <= release_valid;
    end
  end

  // step the contexts
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (rst) begin
        phase[c] <= CONTEXT_IDLE;
      end else if (match_valid && match_context == 1'(c)) begin
        if (ends && restart_ready) begin
          phase[c] <= match_issue ? CONTEXT_BUSY : CONTEXT_WAIT;
        end else if (ends && direct_send) begin
          phase[c] <= CONTEXT_IDLE;
        end else if (ends) begin
          phase[c] <= CONTEXT_HOLD;
        end else begin
          phase[c] <= match_issue ? CONTEXT_BUSY : CONTEXT_WAIT;
        end
      end else if (own_wait && wait_pick == 1'(c)) begin
        phase[c] <= CONTEXT_BUSY;
      end else if (wait_finish[c]) begin
        phase[c] <= CONTEXT_HOLD;
      end else if (hold_send && hold_pick == 1'(c)) begin
        phase[c] <= CONTEXT_IDLE;
      end else if (take[c]) begin
        phase[c] <= CONTEXT_WAIT;
      end
    end
  end

  // keep each context's walk, vector and end result
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (match_valid && match_context == 1'(c)) begin
        walk[c] <= (ends && restart_ready) ? start_walk : next_walk;
        vector[c] <= extract_out;
        hold_status[c] <= status;
        hold_id[c] <= slot_id[match_walk.slot];
      end else if (wait_finish[c]) begin
        hold_status[c] <= STATUS_SHORT;
        hold_id[c] <= slot_id[walk[c].slot];
      end else if (take[c]) begin
        walk[c] <= start_walk;
      end
    end
  end

  // Mark a restarted vector empty instead of clearing its 256 flops, so the
  // late end decision loads one flop per context.
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (rst) begin
        vector_empty[c] <= 1'b1;
      end else if (match_valid && match_context == 1'(c)) begin
        vector_empty[c] <= ends && restart_ready;
      end else if (take[c]) begin
        vector_empty[c] <= 1'b1;
      end
    end
  end

  assign hold_vector = vector_empty[hold_pick] ? '0 : vector[hold_pick];

  // count filter queue credits
  always_ff @(posedge core_clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(FV_CREDITS);
    end else begin
      credits <= credits + CREDIT_BITS'(fv_credit_q) - CREDIT_BITS'(send);
    end
  end

  // send the field vector
  always_ff @(posedge core_clk) begin
    if (rst) begin
      fv_valid <= 1'b0;
    end else begin
      fv_valid <= send;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      fv_id <= '0;
      fv_status <= '0;
    end else if (direct_send) begin
      fv_id <= slot_id[match_walk.slot];
      fv_status <= status;
    end else if (hold_send) begin
      fv_id <= hold_id[hold_pick];
      fv_status <= hold_status[hold_pick];
    end
  end

  always_ff @(posedge core_clk) begin
    if (direct_send) begin
      fv_data <= extract_out;
    end else if (hold_send) begin
      fv_data <= hold_vector;
    end
  end

  // report an empty lane
  always_ff @(posedge core_clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= all_free && phase[0] == CONTEXT_IDLE && phase[1] == CONTEXT_IDLE && !hdr_valid_q;
    end
  end

endmodule
