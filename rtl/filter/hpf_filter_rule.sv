// Filter rule way
module hpf_filter_rule (
  input  logic         core_clk,
  input  logic         reset_n,
  input  logic         lookup_read,
  input  logic [5:0]   lookup_bucket,
  input  logic         config_access,
  input  logic [5:0]   config_bucket,
  input  logic         commit,
  input  logic         valid_write,
  input  logic         valid_bit,
  input  logic         valid_clear,
  input  logic [127:0] key,
  input  logic         test_select,
  input  logic [5:0]   test_addr,
  input  logic         test_read,
  input  logic         test_write,
  input  logic         test_check,
  input  logic         test_expect,
  input  logic         test_clear,
  output logic [5:0]   macro_addr,
  output logic         macro_ce,
  output logic         macro_we,
  input  logic [255:0] macro_rdata,
  output logic         match,
  output logic         fail
);

  logic [63:0]  valid;
  logic         valid_read;
  logic         valid_compare;
  logic [255:0] rule;

  // macro address, BIST collar first
  always_ff @(posedge core_clk) begin
    if (test_select) begin
      macro_addr <= test_addr;
    end else if (config_access) begin
      macro_addr <= config_bucket;
    end else begin
      macro_addr <= lookup_bucket;
    end
  end

  // macro enables
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else if (test_select) begin
      macro_ce <= test_read || test_write;
      macro_we <= test_write;
    end else begin
      macro_ce <= lookup_read || commit;
      macro_we <= commit;
    end
  end

  // Valid bits are written and read in the cycle in which macro_addr holds
  // the bucket, so a valid-bit write keeps its place among the lookups.
  always_ff @(posedge core_clk) begin
    if (!reset_n || valid_clear) begin
      valid <= '0;
    end else if (valid_write) begin
      for (int bucket = 0; bucket < 64; bucket++) begin
        if (macro_addr == 6'(bucket)) begin
          valid[bucket] <= valid_bit;
        end
      end
    end
  end

  // carry the valid bit to the compare
  always_ff @(posedge core_clk) begin
    valid_read <= valid[macro_addr];
    valid_compare <= valid_read;
  end

  // capture read data
  always_ff @(posedge core_clk) begin
    rule <= macro_rdata;
  end

  // masked compare, value in the low half and mask in the high half
  always_ff @(posedge core_clk) begin
    match <= valid_compare && (((rule[127:0] ^ key) & rule[255:128]) == '0);
  end

  // sticky BIST result
  always_ff @(posedge core_clk) begin
    if (!reset_n || test_clear) begin
      fail <= 1'b0;
    end else if (test_check && (test_expect ? !(&rule) : |rule)) begin
      fail <= 1'b1;
    end
  end

endmodule
