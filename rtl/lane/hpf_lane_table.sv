// Transition table
module hpf_lane_table
  import hpf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [4:0]  write_entry,
  input  logic [2:0]  write_word,
  input  logic [31:0] write_data,
  input  logic        clear,

  input  logic [5:0]  lookup_state,
  input  logic [31:0] key,

  output logic        proceed,
  output logic        accept,
  output logic        reject,
  output logic [5:0]  next_state,
  output logic [9:0]  next_keys,
  output logic [25:0] next_rule
);

  localparam int ENTRIES = 32;
  localparam int WORDS = 5;

  logic [ENTRIES-1:0] valid;
  logic [5:0]         state [ENTRIES];
  logic [5:0]         target [ENTRIES];
  logic [31:0]        value [ENTRIES];
  logic [31:0]        mask [ENTRIES];
  logic [9:0]         keys [ENTRIES];
  logic [25:0]        rule [ENTRIES];
  logic [WORDS-1:0]   word_clock [ENTRIES];

  typedef struct packed {
    logic        hit;
    logic        proceed;
    logic        accept;
    logic [5:0]  state;
    logic [9:0]  keys;
    logic [25:0] rule;
  } pick_t;

  logic [ENTRIES-1:0] word0_write;
  logic [ENTRIES-1:0] valid_next;
  logic [5:0]         state_next [ENTRIES];
  logic [ENTRIES-1:0] state_hit;
  logic [ENTRIES-1:0] match;
  pick_t              pick [2*ENTRIES-1];

  // gate each table word on its own write
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [5:0]  entry_state;
    logic [5:0]  entry_target;
    logic [31:0] entry_value;
    logic [31:0] entry_mask;
    logic [9:0]  entry_keys;
    logic [25:0] entry_rule;

    for (genvar word = 0; word < WORDS; word++) begin : g_word
      hpf_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_valid && write_entry == 5'(entry) && write_word == 3'(word)),
        .scan_en   (scan_en),
        .gated_clk (word_clock[entry][word])
      );
    end

    always_ff @(posedge word_clock[entry][0]) begin
      entry_state <= write_data[5:0];
      entry_target <= write_data[13:8];
    end

    always_ff @(posedge word_clock[entry][1]) begin
      entry_value <= write_data;
    end

    always_ff @(posedge word_clock[entry][2]) begin
      entry_mask <= write_data;
    end

    always_ff @(posedge word_clock[entry][3]) begin
      entry_keys <= {write_data[12:8], write_data[4:0]};
    end

    always_ff @(posedge word_clock[entry][4]) begin
      entry_rule <= {write_data[31:24], write_data[21:20], write_data[18:16], write_data[12:8], write_data[7:0]};
    end

    assign state[entry] = entry_state;
    assign target[entry] = entry_target;
    assign value[entry] = entry_value;
    assign mask[entry] = entry_mask;
    assign keys[entry] = entry_keys;
    assign rule[entry] = entry_rule;
  end

  // Each entry's valid bit and state as they stand after this edge. Valid
  // bits sit on the free-running clock so that reset and the BIST start
  // clear them.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      word0_write[entry] = write_valid && write_entry == 5'(entry) && write_word == 3'd0;
      valid_next[entry] = !(rst || clear) && (word0_write[entry] ? write_data[31] : valid[entry]);
      state_next[entry] = word0_write[entry] ? write_data[5:0] : state[entry];
    end
  end

  always_ff @(posedge clk) begin
    valid <= valid_next;
  end

  // Compare states a cycle ahead of the key, against the word 0 that the
  // entry holds in the match cycle, so that the state compare and the next
  // state come from the same word.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      state_hit[entry] <= valid_next[entry] && state_next[entry] == lookup_state;
    end
  end

  // compare the key under each mask
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = state_hit[entry] && ((key ^ value[entry]) & mask[entry]) == '0;
    end
  end

  // Pick the lowest matching entry with a balanced tree. Node n merges
  // nodes 2n+1 and 2n+2, so entry e is leaf ENTRIES-1+e and the lower half
  // always sits on the left. The stop targets are decoded per entry from the
  // table flops, so only the merge follows the key compare.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pick[ENTRIES-1+entry].hit = match[entry];
      pick[ENTRIES-1+entry].proceed = match[entry] && target[entry] != STATE_ACCEPT && target[entry] != STATE_REJECT;
      pick[ENTRIES-1+entry].accept = match[entry] && target[entry] == STATE_ACCEPT;
      pick[ENTRIES-1+entry].state = target[entry];
      pick[ENTRIES-1+entry].keys = keys[entry];
      pick[ENTRIES-1+entry].rule = rule[entry];
    end
    for (int node = ENTRIES - 2; node >= 0; node--) begin
      pick[node] = pick[2*node+1].hit ? pick[2*node+1] : pick[2*node+2];
    end
  end

  // give the next state only to a walk that goes on
  always_comb begin
    proceed = pick[0].proceed;
    accept = pick[0].accept;
    reject = !pick[0].proceed && !pick[0].accept;
    next_state = pick[0].proceed ? pick[0].state : STATE_START;
    next_keys = pick[0].keys;
    next_rule = pick[0].rule;
  end

endmodule
