// Arauca-HPF filter partition
module hpf_filter
  import hpf_pkg::*;
#(
  parameter int RULE_WAYS = hpf_pkg::RULE_WAYS
) (
  input  logic                                          core_clk,
  input  logic                                          core_rst_n,
  input  logic                                          scan_en,
  input  logic [FILTER_CHAINS-1:0]                      scan_in,
  output logic [FILTER_CHAINS-1:0]                      scan_out,
  input  logic [3:0]                                    fv_valid,
  input  logic [23:0]                                   fv_id,
  input  logic [11:0]                                   fv_status,
  input  logic [1023:0]                                 fv_data,
  output logic [3:0]                                    fv_credit,
  output logic                                          vd_valid,
  output logic [5:0]                                    vd_id,
  output logic [1:0]                                    vd_verdict,
  output logic [15:0]                                   vd_tag,
  input  logic                                          cfg_valid,
  input  logic [12:0]                                   cfg_addr,
  input  logic [31:0]                                   cfg_wdata,
  output logic                                          cfg_done,
  input  logic                                          bist_run,
  output logic                                          bist_done,
  output logic [RULE_WAYS+(64*RULE_WAYS+255)/256-1:0]   bist_fail,
  output logic                                          idle
);

  localparam int ACTIONS = (64 * RULE_WAYS + 255) / 256;
  localparam int INDEX_BITS = $clog2(64 * RULE_WAYS);

  // Above eight ways the macros stand around two logic columns, each with
  // its own copy of the staged rule and of the compare key.
  localparam int COLUMNS = RULE_WAYS > 8 ? 2 : 1;
  localparam int COLUMN_WAYS = (RULE_WAYS + COLUMNS - 1) / COLUMNS;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // reset and BIST request registers
  logic reset_n;
  logic bist_request;
  logic bist_request_last;
  logic bist_start;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      bist_request <= 1'b0;
      bist_request_last <= 1'b0;
    end else begin
      bist_request <= bist_run;
      bist_request_last <= bist_request;
    end
  end

  assign bist_start = bist_request && !bist_request_last;

  // lane queues
  logic [3:0]   lane_ready;
  logic [3:0]   lane_empty;
  logic [3:0]   lane_grant;
  logic [5:0]   lane_id [4];
  logic [2:0]   lane_status [4];
  logic [255:0] lane_data [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    hpf_filter_queue u_queue (
      .core_clk    (core_clk),
      .reset_n     (reset_n),
      .push        (fv_valid[lane]),
      .push_id     (fv_id[6 * lane +: 6]),
      .push_status (fv_status[3 * lane +: 3]),
      .push_data   (fv_data[256 * lane +: 256]),
      .pop         (lane_grant[lane]),
      .ready       (lane_ready[lane]),
      .head_id     (lane_id[lane]),
      .head_status (lane_status[lane]),
      .head_data   (lane_data[lane]),
      .empty       (lane_empty[lane])
    );
  end

  // configuration writer
  logic                  token_request;
  logic                  token_grant;
  logic [8:0]            token_stage;
  logic [7:0]            token_carry;
  logic [7:0]            staging_write;
  logic [31:0]           write_data;
  logic                  table_access;
  logic [5:0]            table_bucket;
  logic [RULE_WAYS-1:0]  commit_way;
  logic                  valid_write;
  logic                  action_write;
  logic [INDEX_BITS-1:0] action_index;
  logic [15:0][4:0]      key_select;
  logic [127:0]          hash_mask;
  logic [17:0]           default_action;

  hpf_filter_config #(
    .RULE_WAYS  (RULE_WAYS),
    .INDEX_BITS (INDEX_BITS)
  ) u_config (
    .core_clk       (core_clk),
    .reset_n        (reset_n),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .token_request  (token_request),
    .token_grant    (token_grant),
    .token_stage    (token_stage),
    .token_carry    (token_carry),
    .staging_write  (staging_write),
    .write_data     (write_data),
    .table_access   (table_access),
    .table_bucket   (table_bucket),
    .commit_way     (commit_way),
    .valid_write    (valid_write),
    .action_write   (action_write),
    .action_index   (action_index),
    .key_select     (key_select),
    .hash_mask      (hash_mask),
    .default_action (default_action)
  );

  // F0: arbitration
  hpf_filter_arbiter u_arbiter (
    .core_clk       (core_clk),
    .reset_n        (reset_n),
    .request        (lane_ready),
    .config_request (token_request),
    .grant          (lane_grant),
    .config_grant   (token_grant)
  );

  logic [5:0]   grant_id;
  logic         grant_accept;
  logic [255:0] grant_data;

  always_comb begin
    grant_id = '0;
    grant_accept = 1'b0;
    grant_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      grant_id = grant_id | ({6{lane_grant[lane]}} & lane_id[lane]);
      grant_accept = grant_accept | (lane_grant[lane] && lane_status[lane] == STATUS_ACCEPTED);
      grant_data = grant_data | ({256{lane_grant[lane]}} & lane_data[lane]);
    end
  end

  // Stage flags: bit n is set while stage register Fn holds a lookup or a
  // configuration token.
  logic [8:0] lookup_stage;
  logic [5:0] accept_stage;
  logic [5:0] lookup_id [9];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lookup_stage <= '0;
      token_stage <= '0;
      accept_stage <= '0;
    end else begin
      lookup_stage <= {lookup_stage[7:0], lane_grant != 4'b0000};
      token_stage <= {token_stage[7:0] & token_carry, token_grant};
      accept_stage <= {accept_stage[4:0], grant_accept};
    end
  end

  always_ff @(posedge core_clk) begin
    lookup_id[0] <= grant_id;
    for (int stage = 1; stage < 9; stage++) begin
      lookup_id[stage] <= lookup_id[stage-1];
    end
  end

  logic [255:0] vector;

  always_ff @(posedge core_clk) begin
    vector <= grant_data;
  end

  // credits
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      fv_credit <= '0;
    end else begin
      fv_credit <= lane_grant;
    end
  end

  // F1: key select
  logic [127:0] key_next;
  logic [127:0] key;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      key_next[8 * index +: 8] = vector[8 * key_select[index] +: 8];
    end
  end

  always_ff @(posedge core_clk) begin
    key <= key_next;
  end

  // F2: hash
  logic [5:0] hash_bucket;

  hpf_filter_hash u_hash (
    .key    (key),
    .mask   (hash_mask),
    .bucket (hash_bucket)
  );

  logic [127:0] key_hashed;
  logic [127:0] key_read;
  logic [5:0]   bucket_hashed;
  logic [5:0]   bucket_read;
  logic [5:0]   bucket_captured;

  always_ff @(posedge core_clk) begin
    key_hashed <= key;
    key_read <= key_hashed;
    bucket_hashed <= hash_bucket;
    bucket_read <= bucket_hashed;
    bucket_captured <= bucket_read;
  end

  // BIST engines
  logic       way_test_active;
  logic [5:0] way_test_addr;
  logic       way_test_write;
  logic       way_test_read;
  logic       way_test_bit;
  logic       way_test_check;
  logic       way_test_expect;
  logic       way_test_done;

  hpf_march #(
    .ADDR_BITS (6),
    .LATENCY   (3),
    .PASSES    (1)
  ) u_way_march (
    .clk        (core_clk),
    .rst        (!reset_n),
    .run        (bist_request),
    .active     (way_test_active),
    .addr       (way_test_addr),
    .write      (way_test_write),
    .read       (way_test_read),
    .data_bit   (way_test_bit),
    .pass       (),
    .check      (way_test_check),
    .expect_bit (way_test_expect),
    .done       (way_test_done)
  );

  logic       action_test_active;
  logic [7:0] action_test_addr;
  logic       action_test_write;
  logic       action_test_read;
  logic       action_test_bit;
  logic       action_test_check;
  logic       action_test_expect;
  logic       action_test_done;

  hpf_march #(
    .ADDR_BITS (8),
    .LATENCY   (3),
    .PASSES    (1)
  ) u_action_march (
    .clk        (core_clk),
    .rst        (!reset_n),
    .run        (bist_request),
    .active     (action_test_active),
    .addr       (action_test_addr),
    .write      (action_test_write),
    .read       (action_test_read),
    .data_bit   (action_test_bit),
    .pass       (),
    .check      (action_test_check),
    .expect_bit (action_test_expect),
    .done       (action_test_done)
  );

  // logic columns: staged rule and compare key
  logic [255:0] staged_rule [COLUMNS];
  logic [127:0] key_compare [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    hpf_filter_staging u_staging (
      .core_clk    (core_clk),
      .scan_en     (scan_en),
      .word_write  (staging_write),
      .word        (write_data),
      .test_select (way_test_active),
      .test_bit    (way_test_bit),
      .rule        (staged_rule[column])
    );

    always_ff @(posedge core_clk) begin
      key_compare[column] <= key_read;
    end
  end

  // F3 to F5: rule ways
  logic [RULE_WAYS-1:0] way_match;
  logic [RULE_WAYS-1:0] way_fail;

  for (genvar way = 0; way < RULE_WAYS; way++) begin : g_way
    logic [5:0]   macro_addr;
    logic         macro_ce;
    logic         macro_we;
    logic [255:0] macro_rdata;

    hpf_filter_rule u_rule (
      .core_clk      (core_clk),
      .reset_n       (reset_n),
      .lookup_read   (lookup_stage[1] && accept_stage[1]),
      .lookup_bucket (hash_bucket),
      .config_access (table_access),
      .config_bucket (table_bucket),
      .commit        (commit_way[way]),
      .valid_write   (valid_write),
      .valid_bit     (write_data[way]),
      .valid_clear   (bist_start),
      .key           (key_compare[way / COLUMN_WAYS]),
      .test_select   (way_test_active),
      .test_addr     (way_test_addr),
      .test_read     (way_test_read),
      .test_write    (way_test_write),
      .test_check    (way_test_check),
      .test_expect   (way_test_expect),
      .test_clear    (bist_start),
      .macro_addr    (macro_addr),
      .macro_ce      (macro_ce),
      .macro_we      (macro_we),
      .macro_rdata   (macro_rdata),
      .match         (way_match[way]),
      .fail          (way_fail[way])
    );

    hpf_sram_64x256 u_way (
      .clk   (core_clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (staged_rule[way / COLUMN_WAYS]),
      .rdata (macro_rdata)
    );
  end

  // action base of the bucket
  logic [INDEX_BITS-1:0] action_base;

  always_ff @(posedge core_clk) begin
    action_base <= INDEX_BITS'(bucket_captured) * INDEX_BITS'(RULE_WAYS);
  end

  // F6 to F8: action lookup
  logic [7:0]               action_addr;
  logic [ACTIONS-1:0]       action_ce;
  logic                     action_we;
  logic [31:0]              action_wdata;
  logic [ACTIONS-1:0][31:0] action_rdata;
  logic                     action_hit;
  logic [18:0]              action;
  logic [ACTIONS-1:0]       action_fail;

  hpf_filter_action #(
    .RULE_WAYS  (RULE_WAYS),
    .ACTIONS    (ACTIONS),
    .INDEX_BITS (INDEX_BITS)
  ) u_action_stage (
    .core_clk    (core_clk),
    .reset_n     (reset_n),
    .lookup      (lookup_stage[5] && accept_stage[5]),
    .match       (way_match),
    .base        (action_base),
    .write       (action_write),
    .write_index (action_index),
    .write_word  (write_data[18:0]),
    .test_select (action_test_active),
    .test_addr   (action_test_addr),
    .test_read   (action_test_read),
    .test_write  (action_test_write),
    .test_bit    (action_test_bit),
    .test_check  (action_test_check),
    .test_expect (action_test_expect),
    .test_clear  (bist_start),
    .macro_addr  (action_addr),
    .macro_ce    (action_ce),
    .macro_we    (action_we),
    .macro_wdata (action_wdata),
    .macro_rdata (action_rdata),
    .hit         (action_hit),
    .action      (action),
    .fail        (action_fail)
  );

  for (genvar macro = 0; macro < ACTIONS; macro++) begin : g_action
    hpf_sram_256x32 u_action (
      .clk   (core_clk),
      .ce    (action_ce[macro]),
      .we    (action_we),
      .addr  (action_addr),
      .wdata (action_wdata),
      .rdata (action_rdata[macro])
    );
  end

  // verdict register
  logic use_action;

  assign use_action = action_hit && action[18];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      vd_valid <= 1'b0;
    end else begin
      vd_valid <= lookup_stage[8];
    end
  end

  always_ff @(posedge core_clk) begin
    vd_id <= lookup_id[8];
    vd_verdict <= use_action ? action[17:16] : default_action[17:16];
    vd_tag <= use_action ? action[15:0] : default_action[15:0];
  end

  // status outputs
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      bist_done <= 1'b0;
      idle <= 1'b0;
    end else begin
      bist_done <= way_test_done && action_test_done;
      idle <= fv_valid == 4'b0000 && lane_empty == 4'b1111 && lookup_stage == '0 && token_stage == '0;
    end
  end

  assign bist_fail = {action_fail, way_fail};

endmodule
