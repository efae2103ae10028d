// Filter rule staging
module hpf_filter_staging (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic [7:0]   word_write,
  input  logic [31:0]  word,
  input  logic         test_select,
  input  logic         test_bit,
  output logic [255:0] rule
);

  // The staged words drive the way macros' write data directly, so the
  // BIST background is loaded here too.
  for (genvar index = 0; index < 8; index++) begin : g_word
    logic        word_clk;
    logic [31:0] value;

    hpf_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (word_write[index] || test_select),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= test_select ? {32{test_bit}} : word;
    end

    assign rule[32 * index +: 32] = value;
  end

endmodule
