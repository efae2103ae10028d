// Packet buffer
module hpf_buffer (
  input  logic          core_clk,
  input  logic          core_reset,
  input  logic          scan_en,

  input  logic          beat_valid,
  input  logic          beat_tlast,
  input  logic [511:0]  beat_data,

  input  logic          read_request,
  output logic          read_issue,
  output logic [8:0]    rows_read,
  output logic          read_capture,
  output logic [3:0]    read_sideband,
  output logic [1023:0] read_data,

  input  logic          bist_run,
  output logic          bist_active,
  output logic          bist_done,
  output logic [3:0]    bist_fail,
  input  logic [1023:0] bist_capture
);

  logic         even_cycle;
  logic         first_filled;
  logic         first_tlast;
  logic         write_issue;
  logic [8:0]   rows_written;
  logic [3:0]   sideband [256];
  logic [3:0]   issue_sideband;
  logic         issue_pending;

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [511:0] write_first;
  logic [511:0] write_second;
  logic [511:0] write_source;
  logic         first_clock;
  logic         second_clock;

  logic         march_active;
  logic [7:0]   march_addr;
  logic         march_write;
  logic         march_read;
  logic         march_data;
  logic         march_check;
  logic         march_expect;

  // alternate write and read cycles
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      even_cycle <= 1'b0;
    end else begin
      even_cycle <= ~even_cycle;
    end
  end

  // pair the beats of an odd and an even cycle into one row
  assign write_issue = even_cycle && (first_filled || beat_valid);
  assign read_issue = !even_cycle && read_request && (rows_written != rows_read) && !march_active;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      first_filled <= 1'b0;
      first_tlast <= 1'b0;
      rows_written <= '0;
      rows_read <= '0;
    end else begin
      if (!even_cycle) begin
        first_filled <= beat_valid;
        first_tlast <= beat_valid && beat_tlast;
      end
      if (write_issue) begin
        rows_written <= rows_written + 9'd1;
      end
      if (read_issue) begin
        rows_read <= rows_read + 9'd1;
      end
    end
  end

  // keep the valid and tlast bits of both halves beside the buffer
  always_ff @(posedge core_clk) begin
    if (write_issue) begin
      sideband[rows_written[7:0]] <= {beat_valid && beat_tlast, beat_valid, first_tlast, first_filled};
    end
  end

  // drive the macro pins from registers, with the collar ahead of them
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else if (march_active) begin
      macro_ce <= march_read || march_write;
      macro_we <= march_write;
    end else begin
      macro_ce <= write_issue || read_issue;
      macro_we <= write_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (march_active) begin
      macro_addr <= march_addr;
    end else if (even_cycle) begin
      macro_addr <= rows_written[7:0];
    end else begin
      macro_addr <= rows_read[7:0];
    end
  end

  // load each half of the write row on its own gated clock
  assign write_source = march_active ? {512{march_data}} : beat_data;

  hpf_clock_gate u_first_gate (
    .clk       (core_clk),
    .enable    (march_active ? march_write : (!even_cycle && beat_valid)),
    .scan_en   (scan_en),
    .gated_clk (first_clock)
  );

  hpf_clock_gate u_second_gate (
    .clk       (core_clk),
    .enable    (march_active ? march_write : (even_cycle && beat_valid)),
    .scan_en   (scan_en),
    .gated_clk (second_clock)
  );

  always_ff @(posedge first_clock) begin
    write_first <= write_source;
  end

  always_ff @(posedge second_clock) begin
    write_second <= write_source;
  end

  // place the buffer macros
  hpf_sram_256x256 u_ram0 (
    .clk   (core_clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (write_first[255:0]),
    .rdata (read_data[255:0])
  );

  hpf_sram_256x256 u_ram1 (
    .clk   (core_clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (write_first[511:256]),
    .rdata (read_data[511:256])
  );

  hpf_sram_256x256 u_ram2 (
    .clk   (core_clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (write_second[255:0]),
    .rdata (read_data[767:512])
  );

  hpf_sram_256x256 u_ram3 (
    .clk   (core_clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (write_second[511:256]),
    .rdata (read_data[1023:768])
  );

  // carry the sideband with each read to the capture cycle
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      issue_pending <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      issue_pending <= read_issue;
      read_capture <= issue_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_sideband <= sideband[rows_read[7:0]];
    read_sideband <= issue_sideband;
  end

  // run March C- on all four macros at once
  hpf_march #(
    .ADDR_BITS (8),
    .LATENCY   (3),
    .PASSES    (1)
  ) u_march (
    .clk        (core_clk),
    .rst        (core_reset),
    .run        (bist_run),
    .active     (march_active),
    .addr       (march_addr),
    .write      (march_write),
    .read       (march_read),
    .data_bit   (march_data),
    .pass       (),
    .check      (march_check),
    .expect_bit (march_expect),
    .done       (bist_done)
  );

  assign bist_active = march_active;

  // compare the capture row and keep a sticky fail bit per macro
  always_ff @(posedge core_clk) begin
    if (core_reset || !bist_run) begin
      bist_fail <= 4'd0;
    end else if (march_check) begin
      for (int macro = 0; macro < 4; macro++) begin
        if (bist_capture[256*macro +: 256] != {256{march_expect}}) begin
          bist_fail[macro] <= 1'b1;
        end
      end
    end
  end

endmodule
