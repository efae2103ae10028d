// Filter action lookup
module hpf_filter_action #(
  parameter int RULE_WAYS = 8,
  parameter int ACTIONS = 2,
  parameter int INDEX_BITS = 9
) (
  input  logic                     core_clk,
  input  logic                     reset_n,
  input  logic                     lookup,
  input  logic [RULE_WAYS-1:0]     match,
  input  logic [INDEX_BITS-1:0]    base,
  input  logic                     write,
  input  logic [INDEX_BITS-1:0]    write_index,
  input  logic [18:0]              write_word,
  input  logic                     test_select,
  input  logic [7:0]               test_addr,
  input  logic                     test_read,
  input  logic                     test_write,
  input  logic                     test_bit,
  input  logic                     test_check,
  input  logic                     test_expect,
  input  logic                     test_clear,
  output logic [7:0]               macro_addr,
  output logic [ACTIONS-1:0]       macro_ce,
  output logic                     macro_we,
  output logic [31:0]              macro_wdata,
  input  logic [ACTIONS-1:0][31:0] macro_rdata,
  output logic                     hit,
  output logic [18:0]              action,
  output logic [ACTIONS-1:0]       fail
);

  localparam int MACRO_BITS = INDEX_BITS - 8;

  logic [$clog2(RULE_WAYS)-1:0] way;
  logic                         found;
  logic [INDEX_BITS-1:0]        index;
  logic [ACTIONS-1:0]           read_select;
  logic [ACTIONS-1:0]           write_select;
  logic [MACRO_BITS-1:0]        hit_macro [6:8];
  logic [8:6]                   hit_stage;
  logic [ACTIONS-1:0][31:0]     captured;

  // lowest matching way
  always_comb begin
    way = '0;
    for (int index_way = RULE_WAYS - 1; index_way >= 0; index_way--) begin
      if (match[index_way]) begin
        way = index_way[$clog2(RULE_WAYS)-1:0];
      end
    end
    found = lookup && match != '0;
    index = base + INDEX_BITS'(way);
  end

  // macro of the hit and of a write
  always_comb begin
    for (int macro = 0; macro < ACTIONS; macro++) begin
      read_select[macro] = found && index[INDEX_BITS-1:8] == MACRO_BITS'(macro);
      write_select[macro] = write_index[INDEX_BITS-1:8] == MACRO_BITS'(macro);
    end
  end

  // macro address and data, BIST collar first
  always_ff @(posedge core_clk) begin
    if (test_select) begin
      macro_addr <= test_addr;
    end else if (write) begin
      macro_addr <= write_index[7:0];
    end else begin
      macro_addr <= index[7:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (test_select) begin
      macro_wdata <= {32{test_bit}};
    end else begin
      macro_wdata <= {13'd0, write_word};
    end
  end

  // macro enables
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      macro_ce <= '0;
      macro_we <= 1'b0;
    end else if (test_select) begin
      macro_ce <= {ACTIONS{test_read || test_write}};
      macro_we <= test_write;
    end else if (write) begin
      macro_ce <= write_select;
      macro_we <= 1'b1;
    end else begin
      macro_ce <= read_select;
      macro_we <= 1'b0;
    end
  end

  // carry the hit to the capture
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      hit_stage <= '0;
    end else begin
      hit_stage <= {hit_stage[7:6], found};
    end
  end

  always_ff @(posedge core_clk) begin
    hit_macro[6] <= index[INDEX_BITS-1:8];
    hit_macro[7] <= hit_macro[6];
    hit_macro[8] <= hit_macro[7];
  end

  // capture read data
  always_ff @(posedge core_clk) begin
    captured <= macro_rdata;
  end

  // action of the hit
  always_comb begin
    hit = hit_stage[8];
    action = '0;
    for (int macro = 0; macro < ACTIONS; macro++) begin
      if (hit_macro[8] == MACRO_BITS'(macro)) begin
        action = captured[macro][18:0];
      end
    end
  end

  // sticky BIST results
  always_ff @(posedge core_clk) begin
    for (int macro = 0; macro < ACTIONS; macro++) begin
      if (!reset_n || test_clear) begin
        fail[macro] <= 1'b0;
      end else if (test_check && (test_expect ? !(&captured[macro]) : |captured[macro])) begin
        fail[macro] <= 1'b1;
      end
    end
  end

endmodule
