// Ingress port and skid buffer
module hpf_ingress (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         port_reset,

  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic [511:0] ing_tdata,
  input  logic [63:0]  ing_tkeep,
  input  logic         ing_tlast,

  input  logic         ingress_enable,
  input  logic         admit_first,
  input  logic         admit_beat,

  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic         beat_tlast,
  output logic [6:0]   beat_bytes,
  input  logic         beat_take,

  output logic         at_boundary,
  output logic         closed
);

  logic         port_valid;
  logic         port_ready;
  logic [511:0] port_data;
  logic [63:0]  port_keep;
  logic         port_tlast;
  logic [6:0]   port_bytes;
  logic         port_beat;

  logic         discard;
  logic         port_open;
  logic         port_open_next;
  logic         stream_open;
  logic         stream_open_next;
  logic         ready;
  logic         ready_next;

  logic [511:0] skid_data [2];
  logic         skid_tlast [2];
  logic [6:0]   skid_bytes [2];
  logic         skid_head;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_tail;
  logic         skid_push;
  logic         skid_pop;

  // capture every beat at the port
  always_ff @(posedge core_clk) begin
    port_data <= ing_tdata;
    port_keep <= ing_tkeep;
    port_tlast <= ing_tlast;
    port_valid <= ing_tvalid;
    port_ready <= ing_tready;
  end

  // count the bytes of a last beat
  always_comb begin
    port_bytes = 7'd0;
    for (int index = 0; index < 64; index++) begin
      if (port_keep[index]) begin
        port_bytes = 7'(index + 1);
      end
    end
  end

  // A beat taken while discarding after a core reset goes no further.
  assign port_beat = port_valid && port_ready && !discard;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      discard <= 1'b1;
    end else if (port_valid && port_ready && port_tlast) begin
      discard <= 1'b0;
    end
  end

  // Track the packet boundary of the beats passed on, and of every beat
  // accepted, the discarded rest of a packet cut by a core reset included.
  assign port_open_next = port_beat ? !port_tlast : port_open;
  assign stream_open_next = (port_valid && port_ready) ? !port_tlast : stream_open;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      port_open <= 1'b0;
    end else begin
      port_open <= port_open_next;
    end
  end

  // The boundary of the accepted stream has no reset, like the port's
  // capture registers: a core reset that cuts a packet leaves it open, so
  // the port stays open for the rest of that packet even before its first
  // beat arrives. Only accepted beats change it. It is undefined after
  // power-up until the first accepted beat.
  always_ff @(posedge core_clk) begin
    stream_open <= stream_open_next;
  end

  // queue beats that the dispatcher cannot take
  assign skid_tail = skid_head ^ (skid_count == 2'd1);
  assign skid_pop = beat_take && (skid_count != 2'd0);
  assign skid_push = port_beat && ((skid_count != 2'd0) || !beat_take);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_head <= ~skid_head;
      end
    end
  end

  // Write every accepted beat into the tail entry, which ready keeps free
  // whenever a beat can arrive. Only the count follows the dispatcher's take
  // decision, so that decision does not drive the 520 load enables (it
  // missed by 250 ps through a clock gate and by 325 ps through a plain
  // enable after the clock tree).
  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic         load;
    logic [511:0] data;
    logic         tlast;
    logic [6:0]   bytes;

    assign load = port_beat && (skid_tail == 1'(entry));

    always_ff @(posedge core_clk) begin
      if (load) begin
        data <= port_data;
        tlast <= port_tlast;
        bytes <= port_bytes;
      end
    end

    assign skid_data[entry] = data;
    assign skid_tlast[entry] = tlast;
    assign skid_bytes[entry] = bytes;
  end

  // offer the oldest beat to the dispatcher
  always_comb begin
    if (skid_count != 2'd0) begin
      beat_valid = 1'b1;
      beat_data = skid_data[skid_head];
      beat_tlast = skid_tlast[skid_head];
      beat_bytes = skid_bytes[skid_head];
    end else begin
      beat_valid = port_beat;
      beat_data = port_data;
      beat_tlast = port_tlast;
      beat_bytes = port_bytes;
    end
  end

  // The ready register cannot see the beat taken in its own cycle, so it
  // keeps skid room for that beat and the next one. When the port is
  // disabled it opens only every other cycle, so that the port closes on
  // the exact beat with tlast.
  always_comb begin
    ready_next = 1'b1;
    if (skid_count_next == 2'd2 || (skid_count_next == 2'd1 && ready)) begin
      ready_next = 1'b0;
    end
    if (!ingress_enable && (!stream_open_next || ready)) begin
      ready_next = 1'b0;
    end
    if (!port_open_next && !admit_first) begin
      ready_next = 1'b0;
    end
    if (!admit_beat) begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  assign ing_tready = ready && !port_reset;

  // report the port state
  assign at_boundary = !port_open && (skid_count == 2'd0) && !port_beat;
  assign closed = !ready;

endmodule
