// ----------------------------------------------------------------------------
// gbr_cfg_port.sv    Register port handshake on cfg_clk
// ----------------------------------------------------------------------------

module gbr_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_released,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request_level,
  output logic        hold_write,
  output logic [5:0]  hold_address,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge_level,
  input  logic [31:0] read_hold,
  input  logic        core_running
);

  // --------------------------------------------------------------------------
  // Handshake states
  // --------------------------------------------------------------------------

  // Bit 2 of the state is the request level itself, so the core side
  // synchronizes one flip-flop and never a decode. LOST follows an answer that
  // a core reset took away: the request falls at once, so the answered access
  // is not performed again after the reset, and cfg_ack stays high until the
  // host lowers cfg_req.
  localparam logic [2:0] WAIT    = 3'b000;
  localparam logic [2:0] IDLE    = 3'b001;
  localparam logic [2:0] RELEASE = 3'b010;
  localparam logic [2:0] LOST    = 3'b011;
  localparam logic [2:0] REQUEST = 3'b100;
  localparam logic [2:0] ANSWER  = 3'b101;

  logic [2:0]  state_q;
  logic [2:0]  state_d;
  logic        req_q;
  logic        ack_sync;
  logic        running_sync;
  logic        answered;
  logic        answer_rise;
  logic        cfg_ack_q;
  logic        core_up;
  logic [31:0] rdata_q;
  logic        hold_write_q;
  logic [5:0]  hold_address_q;
  logic [31:0] hold_wdata_q;

  // --------------------------------------------------------------------------
  // Request input and holding registers
  // --------------------------------------------------------------------------

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  // The holding registers follow the pins only in IDLE, including the edge
  // that raises the request, and stay frozen through a reset so that an
  // interrupted access still carries the host's data.
  always_ff @(posedge cfg_clk) begin
    if (state_q == IDLE) begin
      hold_write_q   <= cfg_write;
      hold_address_q <= cfg_addr;
      hold_wdata_q   <= cfg_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Core side levels
  // --------------------------------------------------------------------------

  gbr_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (acknowledge_level),
    .q     (ack_sync)
  );

  gbr_sync #(
    .WIDTH (1)
  ) u_running_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_running),
    .q     (running_sync)
  );

  // core_released falls at once with rst_n, and running_sync only after it
  // has crossed, so both are needed for an answer.
  assign core_up     = running_sync & core_released;
  assign answered    = ack_sync & core_up;
  assign answer_rise = (state_q == REQUEST) & answered;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // After a port reset, WAIT holds off a new request until both levels have
  // come through their synchronizers and the core shows no acknowledge, so
  // the core has finished any access that the reset cut short.
  always_comb begin
    state_d = state_q;
    case (state_q)
      WAIT: begin
        if (core_up && !ack_sync) begin
          state_d = IDLE;
        end
      end
      IDLE: begin
        if (req_q) begin
          state_d = REQUEST;
        end
      end
      REQUEST: begin
        if (answered) begin
          state_d = ANSWER;
        end
      end
      ANSWER: begin
        if (!req_q) begin
          state_d = RELEASE;
        end else if (!answered) begin
          state_d = LOST;
        end
      end
      LOST: begin
        if (!req_q) begin
          state_d = RELEASE;
        end
      end
      RELEASE: begin
        if (!ack_sync) begin
          state_d = IDLE;
        end
      end
      default: begin
        state_d = WAIT;
      end
    endcase
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      state_q   <= WAIT;
      cfg_ack_q <= 1'b0;
    end else begin
      state_q   <= state_d;
      cfg_ack_q <= (state_d == ANSWER) | (state_d == LOST);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_ff @(posedge cfg_clk) begin
    if (answer_rise) begin
      rdata_q <= read_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign request_level = state_q[2];
  assign hold_write    = hold_write_q;
  assign hold_address  = hold_address_q;
  assign hold_wdata    = hold_wdata_q;
  assign cfg_ack       = cfg_ack_q;
  assign cfg_rdata     = rdata_q;

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  a_ack_in_handshake : assert property (
    @(posedge cfg_clk) disable iff (!cfg_rst_n)
    cfg_ack_q == ((state_q == ANSWER) || (state_q == LOST))
  );

endmodule
