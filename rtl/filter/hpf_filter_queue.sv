// Filter field-vector queue
module hpf_filter_queue (
  input  logic         core_clk,
  input  logic         reset_n,
  input  logic         push,
  input  logic [5:0]   push_id,
  input  logic [2:0]   push_status,
  input  logic [255:0] push_data,
  input  logic         pop,
  output logic         ready,
  output logic [5:0]   head_id,
  output logic [2:0]   head_status,
  output logic [255:0] head_data,
  output logic         empty
);

  logic [1:0]   filled;
  logic         tail;
  logic         head;
  logic [264:0] entry [2];

  // entries, written straight from the port
  // A plain enable, not a clock gate: a gate's enable would be sampled at the
  // gate's early clock, which a push from the port can't reach.
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic [264:0] value;

    always_ff @(posedge core_clk) begin
      if (push && (tail == index[0])) begin
        value <= {push_id, push_status, push_data};
      end
    end

    assign entry[index] = value;
  end

  // pointers and fill state
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      filled <= '0;
      tail <= 1'b0;
      head <= 1'b0;
    end else begin
      if (push) begin
        filled[tail] <= 1'b1;
        tail <= !tail;
      end
      if (pop) begin
        filled[head] <= 1'b0;
        head <= !head;
      end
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

  // a lane sends only against a credit
  assert property (@(posedge core_clk) !reset_seen || !reset_n || !push || !filled[tail]);
`endif

  // head entry
  always_comb begin
    ready = filled[head];
    {head_id, head_status, head_data} = entry[head];
    empty = filled == 2'b00;
  end

endmodule
