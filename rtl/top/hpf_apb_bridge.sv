// APB bridge
module hpf_apb_bridge (
  input  logic        pclk,
  input  logic        apb_reset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_reset,
  output logic        request,
  output logic [15:2] request_addr,
  output logic [31:0] request_wdata,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata
);

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_REQUEST,
    BRIDGE_RELEASE
  } bridge_state_t;

  bridge_state_t state;
  logic          core_in_reset;
  logic          acknowledged;
  logic          access;

  // bring the core reset and the acknowledge into pclk
  hpf_sync #(.WIDTH(1)) u_reset_sync (
    .clk      (pclk),
    .async_in (core_reset),
    .sync_out (core_in_reset)
  );

  hpf_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledged)
  );

  assign access = apb_psel && apb_penable && !apb_pready;

  // Hold the command stable while the request is up, and start a new
  // request only after the acknowledge of the last one has fallen.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      state <= BRIDGE_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        BRIDGE_IDLE: begin
          if (access && core_in_reset) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (access && !acknowledged) begin
            request <= 1'b1;
            state <= BRIDGE_REQUEST;
          end
        end
        BRIDGE_REQUEST: begin
          if (core_in_reset) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= BRIDGE_RELEASE;
          end else if (acknowledged) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            state <= BRIDGE_RELEASE;
          end
        end
        default: begin
          if (!acknowledged) begin
            state <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

  // latch the command at the start of a request
  always_ff @(posedge pclk) begin
    if (state == BRIDGE_IDLE && access) begin
      request_addr <= apb_paddr[15:2];
      request_wdata <= apb_pwdata;
      request_write <= apb_pwrite;
    end
  end

  // return read data, zero on a refused access
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_prdata <= '0;
    end else if (state == BRIDGE_IDLE && access && core_in_reset) begin
      apb_prdata <= '0;
    end else if (state == BRIDGE_REQUEST && core_in_reset) begin
      apb_prdata <= '0;
    end else if (state == BRIDGE_REQUEST && acknowledged) begin
      apb_prdata <= response_rdata;
    end
  end

endmodule
