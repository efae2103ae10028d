// Core-side registers and config bus
module hpf_config (
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        request,
  input  logic [15:2] request_addr,
  input  logic [31:0] request_wdata,
  input  logic        request_write,
  output logic        acknowledge,
  output logic [31:0] response_rdata,

  output logic        lane_cfg_valid,
  output logic [9:0]  lane_cfg_addr,
  output logic [31:0] lane_cfg_wdata,
  input  logic [3:0]  lane_cfg_done,
  output logic        filter_cfg_valid,
  output logic [12:0] filter_cfg_addr,
  output logic [31:0] filter_cfg_wdata,
  input  logic        filter_cfg_done,

  output logic        ingress_enable,
  output logic        bist_start,
  input  logic        slice_idle,
  input  logic        bist_busy,
  input  logic        bist_finished,
  input  logic [25:0] bist_fail,
  input  logic [31:0] bist_cycles
);

  localparam logic [31:0] SLICE_ID = 32'h4850_4631;

  typedef enum logic [1:0] {
    CONFIG_IDLE,
    CONFIG_EXECUTE,
    CONFIG_WAIT,
    CONFIG_ANSWER
  } config_state_t;

  config_state_t state;
  logic          request_seen;
  logic          request_armed;
  logic [15:2]   command_addr;
  logic [31:0]   command_wdata;
  logic          command_write;
  logic          slice_space;
  logic          lane_space;
  logic          filter_space;
  logic [3:0]    lanes_done;
  logic          filter_done;
  logic [31:0]   register_value;

  hpf_sync #(.WIDTH(1)) u_request_sync (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  // A request still high when the core leaves reset was cut by the reset,
  // so the core arms only after it has seen the request low.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_armed <= 1'b0;
    end else if (!request_seen) begin
      request_armed <= 1'b1;
    end else if (state == CONFIG_IDLE) begin
      request_armed <= 1'b0;
    end
  end

  // sample the command, which the bridge holds while the request is up
  always_ff @(posedge core_clk) begin
    if (state == CONFIG_IDLE && request_seen && request_armed) begin
      command_addr <= request_addr;
      command_wdata <= request_wdata;
      command_write <= request_write;
    end
  end

  // decode the address spaces
  assign slice_space = command_addr[15:8] == 8'h00;
  assign lane_space = command_addr[15:12] == 4'h4;
  assign filter_space = command_addr[15];

  // read the slice registers
  always_comb begin
    case (command_addr[7:2])
      6'd0: register_value = SLICE_ID;
      6'd1: register_value = {31'd0, ingress_enable};
      6'd2: register_value = {28'd0, bist_fail != 26'd0, bist_finished, bist_busy, slice_idle};
      6'd3: register_value = {6'd0, bist_fail};
      6'd4: register_value = bist_cycles;
      default: register_value = 32'd0;
    endcase
  end

  // run one access at a time and hold the answer until the request falls
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= CONFIG_IDLE;
      acknowledge <= 1'b0;
      lane_cfg_valid <= 1'b0;
      filter_cfg_valid <= 1'b0;
      ingress_enable <= 1'b1;
      bist_start <= 1'b0;
      lanes_done <= 4'd0;
      filter_done <= 1'b0;
    end else begin
      lane_cfg_valid <= 1'b0;
      filter_cfg_valid <= 1'b0;
      bist_start <= 1'b0;
      lanes_done <= lanes_done | lane_cfg_done;
      filter_done <= filter_done | filter_cfg_done;
      case (state)
        CONFIG_IDLE: begin
          if (request_seen && request_armed) begin
            state <= CONFIG_EXECUTE;
          end
        end
        CONFIG_EXECUTE: begin
          lanes_done <= 4'd0;
          filter_done <= 1'b0;
          if (command_write && lane_space) begin
            lane_cfg_valid <= 1'b1;
            state <= CONFIG_WAIT;
          end else if (command_write && filter_space) begin
            filter_cfg_valid <= 1'b1;
            state <= CONFIG_WAIT;
          end else begin
            acknowledge <= 1'b1;
            state <= CONFIG_ANSWER;
          end
          if (command_write && slice_space && command_addr[7:2] == 6'd1) begin
            if (command_wdata[1] && !bist_busy) begin
              bist_start <= 1'b1;
              ingress_enable <= 1'b0;
            end else if (!bist_busy || !command_wdata[0]) begin
              ingress_enable <= command_wdata[0];
            end
          end
        end
        CONFIG_WAIT: begin
          if (lane_space && lanes_done == 4'hF) begin
            acknowledge <= 1'b1;
            state <= CONFIG_ANSWER;
          end else if (!lane_space && filter_done) begin
            acknowledge <= 1'b1;
            state <= CONFIG_ANSWER;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= CONFIG_IDLE;
          end
        end
      endcase
    end
  end

  // Answer reads of the slice registers, zero elsewhere. The answer has no
  // reset: it changes only in CONFIG_EXECUTE, so it holds from before the
  // acknowledge until the bridge has loaded it, a core reset between the two
  // included.
  always_ff @(posedge core_clk) begin
    if (state == CONFIG_EXECUTE) begin
      response_rdata <= (slice_space && !command_write) ? register_value : 32'd0;
    end
  end

  // drive the config bus
  always_ff @(posedge core_clk) begin
    if (state == CONFIG_EXECUTE) begin
      lane_cfg_addr <= command_addr[11:2];
      lane_cfg_wdata <= command_wdata;
      filter_cfg_addr <= command_addr[14:2];
      filter_cfg_wdata <= command_wdata;
    end
  end

endmodule
