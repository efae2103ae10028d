// March C- testbench
`timescale 1ns/1ps
module hpf_bist_tb;

  localparam int CHAINS = 112;
  localparam int MACROS = 26;
  localparam int LANE_CYCLES = 1932;
  localparam int FILTER_CYCLES = 2566;
  localparam int TOP_CYCLES = 2567;
  localparam int LIMIT_CYCLES = 20000;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_BIST_FAIL = 16'h000C;
  localparam logic [15:0] ADDR_BIST_CYCLES = 16'h0010;
  localparam logic [31:0] ID_VALUE = 32'h4850_4631;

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
  longint cycle = 0;
  bit watching = 1'b0;
  longint run_cycle = -1;
  longint lane_done_cycle [4] = '{-1, -1, -1, -1};
  longint filter_done_cycle = -1;

  hpf_top dut (.*);

  // clocks
  always #0.4705 core_clk = ~core_clk;
  always #5 pclk = ~pclk;

  // Watch the BIST ports of the partition instances, because the top's
  // BIST_CYCLES register shows only the slowest engine. The names are
  // ports of hpf_lane and hpf_filter, so they exist in the RTL and in the
  // netlists alike. A netlist's flops start at any value, so the watch
  // begins after the resets and takes bist_done only after bist_run.
  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    if (watching && run_cycle < 0 && dut.u_lane0.bist_run === 1'b1) begin
      run_cycle <= cycle;
    end
    if (run_cycle >= 0) begin
      if (lane_done_cycle[0] < 0 && dut.u_lane0.bist_done === 1'b1) begin
        lane_done_cycle[0] <= cycle;
      end
      if (lane_done_cycle[1] < 0 && dut.u_lane1.bist_done === 1'b1) begin
        lane_done_cycle[1] <= cycle;
      end
      if (lane_done_cycle[2] < 0 && dut.u_lane2.bist_done === 1'b1) begin
        lane_done_cycle[2] <= cycle;
      end
      if (lane_done_cycle[3] < 0 && dut.u_lane3.bist_done === 1'b1) begin
        lane_done_cycle[3] <= cycle;
      end
      if (filter_done_cycle < 0 && dut.u_filter.bist_done === 1'b1) begin
        filter_done_cycle <= cycle;
      end
    end
  end

  function automatic void fail(string message);
    $display("bist: ERROR %s", message);
    errors++;
  endfunction

  task automatic apb(input bit write, input logic [15:0] address, input logic [31:0] value,
                     output logic [31:0] read_value);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 400) begin
      @(posedge pclk);
      #1;
      waited++;
    end
    read_value = apb_prdata;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to %04h never completed", address));
    end else if (apb_pslverr !== 1'b0) begin
      fail($sformatf("APB access to %04h set pslverr", address));
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] value);
    apb(1'b0, address, 32'h0, value);
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    apb(1'b1, address, value, ignored);
  endtask

  // name of a BIST_FAIL bit, in register order
  function automatic string macro_name(int index);
    string banks [3] = '{"u_stack_even", "u_stack_odd", "u_actions"};
    if (index < 4) begin
      return $sformatf("u_buffer.u_ram%0d", index);
    end
    if (index < 16) begin
      return $sformatf("u_lane%0d.%s", (index - 4) / 3, banks[(index - 4) % 3]);
    end
    if (index < 24) begin
      return $sformatf("u_filter.g_way[%0d].u_way", index - 16);
    end
    return $sformatf("u_filter.g_action[%0d].u_action", index - 24);
  endfunction

  // Map +sram_fault to BIST_FAIL bits. Each entry must be one of the names
  // above, with an optional ":0" for a stuck-at-0.
  function automatic logic [MACROS-1:0] expected_failures(string list);
    logic [MACROS-1:0] mask;
    string entry;
    int first;
    bit found;
    mask = '0;
    first = 0;
    for (int last = 0; last <= list.len(); last++) begin
      if (last == list.len() || list.getc(last) == ",") begin
        entry = list.substr(first, last - 1);
        first = last + 1;
        if (entry.len() > 2 && entry.substr(entry.len() - 2, entry.len() - 1) == ":0") begin
          entry = entry.substr(0, entry.len() - 3);
        end
        found = 1'b0;
        for (int macro = 0; macro < MACROS; macro++) begin
          if (entry == macro_name(macro)) begin
            mask[macro] = 1'b1;
            found = 1'b1;
          end
        end
        if (!found) begin
          fail($sformatf("+sram_fault entry %s names no macro", entry));
        end
      end
    end
    return mask;
  endfunction

  task automatic expect_count(string what, longint measured, int expected);
    if (measured != expected) begin
      fail($sformatf("%s took %0d cycles, expected %0d", what, measured, expected));
    end else begin
      $display("bist: %s took %0d cycles", what, measured);
    end
  endtask

  initial begin
    string faults;
    logic [MACROS-1:0] expected_fail;
    logic [31:0] value;
    longint start;
    longint done_cycle;

    // expected result
    expected_fail = '0;
    if ($value$plusargs("sram_fault=%s", faults)) begin
      expected_fail = expected_failures(faults);
    end
    $display("bist: expecting BIST_FAIL %07h", expected_fail);

    // hold both resets past their minimum lengths
    repeat (60) @(posedge core_clk);
    presetn = 1'b1;
    #3.3;
    core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    $display("bist: resets released at cycle %0d", cycle);
    watching = 1'b1;

    // registers after reset
    apb_read(ADDR_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %08h", value));
    end
    apb_read(ADDR_STATUS, value);
    if (value[3:0] !== 4'h1) begin
      fail($sformatf("STATUS reads %08h after reset, expected IDLE alone", value));
    end

    // start and poll for BIST_DONE
    start = cycle;
    apb_write(ADDR_CONTROL, 32'h2);
    $display("bist: BIST_START written at cycle %0d", cycle);
    done_cycle = -1;
    while (done_cycle < 0 && cycle - start < 2 * LIMIT_CYCLES) begin
      apb_read(ADDR_STATUS, value);
      if (value[2] === 1'b1) begin
        done_cycle = cycle;
      end else if (value[1] !== 1'b1) begin
        fail($sformatf("STATUS reads %08h during the BIST, BIST_BUSY clear", value));
        done_cycle = cycle;
      end
    end
    if (done_cycle < 0) begin
      fail($sformatf("BIST_DONE not set %0d cycles after BIST_START", cycle - start));
    end else begin
      $display("bist: BIST_DONE read at cycle %0d, %0d cycles after BIST_START", done_cycle, done_cycle - start);
      if (done_cycle - start > LIMIT_CYCLES) begin
        fail($sformatf("BIST_DONE read after %0d cycles, above the limit of %0d", done_cycle - start, LIMIT_CYCLES));
      end
    end
    if (value[3] !== (expected_fail != '0)) begin
      fail($sformatf("STATUS.BIST_FAIL reads %b", value[3]));
    end

    // each macro's status
    apb_read(ADDR_BIST_FAIL, value);
    for (int macro = 0; macro < MACROS; macro++) begin
      string result;
      result = value[macro] ? "fail" : "pass";
      if (value[macro] !== expected_fail[macro]) begin
        result = {result, ", unexpected"};
      end
      $display("bist: BIST_FAIL[%0d] %s %s", macro, macro_name(macro), result);
    end
    if (value !== {6'd0, expected_fail}) begin
      fail($sformatf("BIST_FAIL reads %08h, expected %08h", value, {6'd0, expected_fail}));
    end

    // cycle counts of the partitions and the top
    apb_read(ADDR_BIST_CYCLES, value);
    if (run_cycle < 0) begin
      fail("bist_run never rose at u_lane0");
    end
    for (int lane = 0; lane < 4; lane++) begin
      expect_count($sformatf("lane %0d", lane), lane_done_cycle[lane] - run_cycle, LANE_CYCLES);
    end
    expect_count("filter", filter_done_cycle - run_cycle, FILTER_CYCLES);
    expect_count("BIST_CYCLES", longint'(value), TOP_CYCLES);
    if (value > LIMIT_CYCLES) begin
      fail($sformatf("BIST_CYCLES %0d above the limit of %0d", value, LIMIT_CYCLES));
    end
    $display("FIGURE mbist_cycles %0d", value);

    if (errors == 0) begin
      $display("bist: PASS");
    end else begin
      $display("bist: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
