// Four-state reset check
`timescale 1ns/1ps
module hpf_xcheck_tb;

  localparam int CHAINS = 112;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic ing_tvalid = 1'b0;
  wire ing_tready;
  logic [511:0] ing_tdata = '0;
  logic [63:0] ing_tkeep = '0;
  logic ing_tlast = 1'b0;
  wire egr_tvalid;
  logic egr_tready = 1'b1;
  wire [511:0] egr_tdata;
  wire [63:0] egr_tkeep;
  wire egr_tlast;
  wire [1:0] egr_verdict;
  wire [15:0] egr_tag;
  logic [263:0] stat_in = '0;
  wire [263:0] stat_out;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  int errors = 0;

  hpf_top dut (.*);

  // clocks
  always #0.4705 core_clk = ~core_clk;
  always #5 pclk = ~pclk;

  // check one control output
  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      $display("xcheck: %s is unknown at %0t ns", name, $time);
      errors++;
    end
  endtask

  initial begin
    $display("xcheck: holding both resets for 48 core and 4 APB cycles");
    repeat (60) @(posedge core_clk);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    $display("xcheck: resets released, waiting 40 core cycles");
    repeat (40) @(posedge core_clk);
    repeat (200) begin
      @(negedge core_clk);
      expect_known("ing_tready", ing_tready);
      expect_known("egr_tvalid", egr_tvalid);
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      if (egr_tvalid === 1'b1) begin
        expect_known("egr_tlast", egr_tlast);
      end
    end
    $display("xcheck: reading STATUS over APB");
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= 16'h0008;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1 && $time < 20000);
    if (apb_pready !== 1'b1) begin
      $display("xcheck: STATUS read did not complete, apb_pready is %b", apb_pready);
      errors++;
    end
    expect_known("apb_pslverr", apb_pslverr);
    if ($isunknown(apb_prdata)) begin
      $display("xcheck: STATUS read is unknown: %h", apb_prdata);
      errors++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (errors == 0) begin
      $display("xcheck: 1 passed, 0 failed");
    end else begin
      $display("xcheck: 0 passed, 1 failed (%0d problems)", errors);
    end
    $finish;
  end

endmodule
