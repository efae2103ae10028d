// Scan shift testbench
module scan_shift_tb;

  parameter int CHAINS = 12;
  localparam int PATTERN = 128;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inversion [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  int errors [CHAINS];

  // Both clocks run together at the shift period, with every reset released.
`ifdef SCAN_TOP
  hpf_top dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .pclk       (clk),
    .presetn    (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  `SCAN_PARTITION dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #5 clk = ~clk;

  initial begin
    string file;
    int fd;
    int bit_index;
    int chain_length;
    int chain_inversion;
    int cycles;
    int passed;
    int failed;

    // read the expected length and inversion of every chain
    if (!$value$plusargs("chains=%s", file)) begin
      $fatal(1, "scan: no +chains= file given");
    end
    fd = $fopen(file, "r");
    if (fd == 0) begin
      $fatal(1, "scan: cannot open %s", file);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      errors[chain] = 0;
    end
    while ($fscanf(fd, "%d %d %d", bit_index, chain_length, chain_inversion) == 3) begin
      if (bit_index < 0 || bit_index >= CHAINS || chain_length < 1 || chain_length + PATTERN > MAX_CYCLES) begin
        $fatal(1, "scan: bad entry %0d %0d in %s", bit_index, chain_length, file);
      end
      length[bit_index] = chain_length;
      inversion[bit_index] = chain_inversion[0];
    end
    $fclose(fd);

    // size the run by the longest chain
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $fatal(1, "scan: scan_in[%0d] has no expected length", chain);
      end
      if (length[chain] + PATTERN > cycles) begin
        cycles = length[chain] + PATTERN;
      end
    end
    $display("scan: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // A bit sent in cycle t reaches scan_out after length[chain] edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inversion[chain])) begin
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 100 == 0) begin
        $display("scan: cycle %0d", cycle);
      end
    end

    // report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        passed++;
        $display("scan: scan_in[%0d] to scan_out[%0d], %0d flops: passed", chain, chain, length[chain]);
      end else begin
        failed++;
        $display("scan: scan_in[%0d] to scan_out[%0d], %0d flops: FAILED, %0d of %0d bits wrong",
                 chain, chain, length[chain], errors[chain], PATTERN);
      end
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
