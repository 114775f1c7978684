module pum_apb_bridge
  import pum_pkg::*;
(
  input  logic                     pclk,
  input  logic                     reset,

  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [ADDRESS_WIDTH-1:0] apb_paddr,
  input  logic [DATA_WIDTH-1:0]    apb_pwdata,
  output logic [DATA_WIDTH-1:0]    apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  output logic                     request,
  output logic [ADDRESS_WIDTH-1:0] request_address,
  output logic [DATA_WIDTH-1:0]    request_write_data,
  output logic                     request_write,
  input  logic                     acknowledge,
  input  logic [DATA_WIDTH-1:0]    response_data,
  input  logic                     response_error,
  input  logic                     core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    RELEASE,
    ABORT,
    RESPOND
  } bridge_state_t;

  // levels from the core clock
  logic acknowledge_sync;
  logic core_ready_sync;

  pum_sync u_acknowledge_sync (
    .clk(pclk),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  pum_sync u_core_ready_sync (
    .clk(pclk),
    .data_in(core_ready),
    .data_out(core_ready_sync)
  );

  // a new request waits for three quiet acknowledge cycles, which clears a handshake cut by a reset
  logic [1:0] quiet_count_q;
  logic       quiet;

  assign quiet = quiet_count_q == 2'd3;

  always_ff @(posedge pclk) begin
    if (reset) begin
      quiet_count_q <= '0;
    end else if (acknowledge_sync) begin
      quiet_count_q <= '0;
    end else if (!quiet) begin
      quiet_count_q <= quiet_count_q + 2'd1;
    end
  end

  // handshake
  bridge_state_t state_q;
  logic          access;
  logic          refuse;
  logic          start;
  logic          take;
  logic          abandon;
  logic          error_q;

  assign access = apb_psel & apb_penable;
  assign refuse = state_q == IDLE && access && !core_ready_sync;
  assign start = state_q == IDLE && access && core_ready_sync && quiet;
  assign take = state_q == REQUEST && core_ready_sync && acknowledge_sync;
  assign abandon = state_q == ABORT && !acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (reset) begin
      state_q <= IDLE;
      request <= 1'b0;
      error_q <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (refuse) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state_q <= RESPOND;
          end else if (start) begin
            request <= 1'b1;
            state_q <= REQUEST;
          end
        end
        REQUEST: begin
          if (!core_ready_sync) begin
            request <= 1'b0;
            state_q <= ABORT;
          end else if (take) begin
            request <= 1'b0;
            error_q <= response_error;
            state_q <= RELEASE;
          end
        end
        RELEASE: begin
          if (!acknowledge_sync) begin
            apb_pready <= 1'b1;
            apb_pslverr <= error_q;
            state_q <= RESPOND;
          end
        end
        ABORT: begin
          if (abandon) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state_q <= RESPOND;
          end
        end
        // RESPOND, for one cycle
        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          state_q <= IDLE;
        end
      endcase
    end
  end

  // request fields, loaded only when a request starts
  always_ff @(posedge pclk) begin
    if (start) begin
      request_address <= apb_paddr;
      request_write_data <= apb_pwdata;
      request_write <= apb_pwrite;
    end
  end

  // read data, zero for an access that the core never took
  always_ff @(posedge pclk) begin
    if (take) begin
      apb_prdata <= response_data;
    end else if (refuse | abandon) begin
      apb_prdata <= '0;
    end
  end

endmodule
