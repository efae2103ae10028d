// March C- engine
module hpf_march #(
  parameter int ADDR_BITS = 6,
  parameter int LATENCY = 2,
  parameter int PASSES = 1
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     run,
  output logic                                     active,
  output logic [ADDR_BITS-1:0]                     addr,
  output logic                                     write,
  output logic                                     read,
  output logic                                     data_bit,
  output logic [$clog2(PASSES > 1 ? PASSES : 2)-1:0] pass,
  output logic                                     check,
  output logic                                     expect_bit,
  output logic                                     done
);

  localparam int PASS_BITS = $clog2(PASSES > 1 ? PASSES : 2);
  localparam int DRAIN_BITS = $clog2(LATENCY + 1);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_TEST,
    PHASE_DRAIN,
    PHASE_DONE
  } phase_t;

  phase_t                phase;
  logic [2:0]            element;
  logic                  second_op;
  logic [ADDR_BITS-1:0]  address;
  logic [PASS_BITS-1:0]  pass_count;
  logic [DRAIN_BITS-1:0] drain_count;
  logic [LATENCY-1:0]    check_pipe;
  logic [LATENCY-1:0]    expect_pipe;

  logic two_ops;
  logic descending;
  logic last_word;
  logic element_end;
  logic pass_end;
  logic last_pass;

  // decode the current element
  always_comb begin
    two_ops = (element != 3'd0) && (element != 3'd5);
    descending = (element == 3'd3) || (element == 3'd4);
    last_word = descending ? (address == '0) : (address == '1);
    element_end = last_word && (!two_ops || second_op);
    pass_end = element_end && (element == 3'd5);
    last_pass = pass_count == PASS_BITS'(PASSES - 1);
  end

  // step through passes, elements and words
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      phase <= PHASE_IDLE;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= '0;
      pass_count <= '0;
      drain_count <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          phase <= PHASE_TEST;
        end
        PHASE_TEST: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else if (!element_end) begin
            second_op <= 1'b0;
            address <= descending ? address - 1'b1 : address + 1'b1;
          end else if (!pass_end) begin
            second_op <= 1'b0;
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
          end else begin
            second_op <= 1'b0;
            element <= 3'd0;
            address <= '0;
            drain_count <= DRAIN_BITS'(LATENCY - 1);
            phase <= PHASE_DRAIN;
          end
        end
        // Hold the pass number until the last check of the pass, because
        // the unit files each check under the pass shown with it.
        PHASE_DRAIN: begin
          drain_count <= drain_count - 1'b1;
          if (drain_count == '0 && last_pass) begin
            phase <= PHASE_DONE;
          end else if (drain_count == '0) begin
            pass_count <= pass_count + 1'b1;
            phase <= PHASE_TEST;
          end
        end
        default: begin
          phase <= PHASE_DONE;
        end
      endcase
    end
  end

  // drive the operation of this cycle
  always_comb begin
    active = (phase == PHASE_TEST) || (phase == PHASE_DRAIN);
    addr = address;
    read = (phase == PHASE_TEST) && ((element == 3'd5) || (two_ops && !second_op));
    write = (phase == PHASE_TEST) && ((element == 3'd0) || (two_ops && second_op));
    data_bit = element[0];
    pass = pass_count;
    done = phase == PHASE_DONE;
  end

  // delay each read to its compare cycle
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      check_pipe <= '0;
    end else begin
      check_pipe[0] <= read;
      for (int stage = 1; stage < LATENCY; stage++) begin
        check_pipe[stage] <= check_pipe[stage-1];
      end
    end
  end

  // carry the expected background alongside
  always_ff @(posedge clk) begin
    expect_pipe[0] <= ~element[0];
    for (int stage = 1; stage < LATENCY; stage++) begin
      expect_pipe[stage] <= expect_pipe[stage-1];
    end
  end

  assign check = check_pipe[LATENCY-1];
  assign expect_bit = expect_pipe[LATENCY-1];

endmodule
