// Filter configuration writer
module hpf_filter_config #(
  parameter int RULE_WAYS = 8,
  parameter int INDEX_BITS = 9
) (
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  cfg_valid,
  input  logic [12:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_done,
  output logic                  token_request,
  input  logic                  token_grant,
  input  logic [8:0]            token_stage,
  output logic [7:0]            token_carry,
  output logic [7:0]            staging_write,
  output logic [31:0]           write_data,
  output logic                  table_access,
  output logic [5:0]            table_bucket,
  output logic [RULE_WAYS-1:0]  commit_way,
  output logic                  valid_write,
  output logic                  action_write,
  output logic [INDEX_BITS-1:0] action_index,
  output logic [15:0][4:0]      key_select,
  output logic [127:0]          hash_mask,
  output logic [17:0]           default_action
);

  logic        pending;
  logic [12:0] address;
  logic        write_staging;
  logic        write_commit;
  logic        write_select;
  logic        write_hash;
  logic        write_default;
  logic        write_valid;
  logic        write_action;
  logic        through_pipeline;
  logic        immediate;
  logic        applied;

  // input registers, one write outstanding
  always_ff @(posedge core_clk) begin
    if (cfg_valid) begin
      address <= cfg_addr;
      write_data <= cfg_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
    end else if (cfg_valid) begin
      pending <= 1'b1;
    end else if (token_grant || immediate) begin
      pending <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // Check only once a reset has been seen, since power-up values are random.
  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) !reset_seen || !reset_n || !cfg_valid || (!pending && token_stage == 9'd0));
`endif

  // decode the filter word
  always_comb begin
    write_staging = address[12:3] == 10'h000;
    write_commit = address == 13'h008 && write_data[11:8] < 4'(RULE_WAYS);
    write_select = address[12:2] == 11'h004;
    write_hash = address[12:2] == 11'h005;
    write_default = address == 13'h018;
    write_valid = address[12:6] == 7'h01;
    write_action = address[12:10] == 3'b001 && address[9:0] < 10'(64 * RULE_WAYS);
    through_pipeline = write_commit || write_select || write_hash || write_default || write_valid || write_action;
    token_request = pending && through_pipeline;
    immediate = pending && !through_pipeline;
  end

  // Staging words and ignored words take effect at once. The others travel
  // with the lookups and are applied in the stage that reads their table.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      staging_write[index] = immediate && write_staging && address[2:0] == 3'(index);
    end
    table_access = token_stage[1] && (write_commit || write_valid);
    table_bucket = write_commit ? write_data[5:0] : address[5:0];
    for (int way = 0; way < RULE_WAYS; way++) begin
      commit_way[way] = token_stage[1] && write_commit && write_data[11:8] == 4'(way);
    end
    valid_write = token_stage[2] && write_valid;
    action_write = token_stage[5] && write_action;
    action_index = address[INDEX_BITS-1:0];
    applied = (token_stage[0] && write_select) || (token_stage[1] && write_hash) || (token_stage[2] && (write_commit || write_valid)) || (token_stage[6] && write_action) || (token_stage[8] && write_default);
  end

  // The kind is decoded from the write in the input registers, so a token
  // ends at its last stage, before the next write can replace them.
  always_comb begin
    for (int stage = 0; stage < 8; stage++) begin
      token_carry[stage] = (write_hash && stage < 1) || ((write_commit || write_valid) && stage < 2) || (write_action && stage < 6) || write_default;
    end
  end

  // key byte selects, applied at F1
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      key_select <= '0;
    end else if (token_stage[0] && write_select) begin
      for (int index = 0; index < 16; index++) begin
        if (address[1:0] == 2'(index / 4)) begin
          key_select[index] <= write_data[8 * (index % 4) +: 5];
        end
      end
    end
  end

  // hash mask, applied at F2
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      hash_mask <= '0;
    end else if (token_stage[1] && write_hash) begin
      for (int index = 0; index < 4; index++) begin
        if (address[1:0] == 2'(index)) begin
          hash_mask[32 * index +: 32] <= write_data;
        end
      end
    end
  end

  // default action, applied at the verdict select
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      default_action <= '0;
    end else if (token_stage[8] && write_default) begin
      default_action <= write_data[17:0];
    end
  end

  // completion
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= immediate || applied;
    end
  end

endmodule
