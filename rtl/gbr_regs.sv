// ----------------------------------------------------------------------------
// gbr_regs.sv    Register file, start checks and status
// ----------------------------------------------------------------------------

module gbr_regs #(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,
  output logic        gate_enable,
  input  logic        request_level,
  input  logic        hold_write,
  input  logic [5:0]  hold_address,
  input  logic [31:0] hold_wdata,
  output logic        acknowledge_level,
  output logic [31:0] read_hold,
  output logic        core_running,
  output logic [31:0] x0,
  output logic [31:0] y0,
  output logic [31:0] dxdi,
  output logic [31:0] dxdj,
  output logic [31:0] dydi,
  output logic [31:0] dydj,
  output logic [9:0]  foot_width,
  output logic [8:0]  foot_height,
  output logic [15:0] lines,
  output logic [14:0] src_rows,
  output logic [15:0] gain,
  output logic        strip_start,
  output logic        busy,
  input  logic        strip_finished,
  input  logic        framing_error,
  input  logic [15:0] lines_done,
  input  logic [15:0] rows_written
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [5:0] ADDR_ID       = 6'h00;
  localparam logic [5:0] ADDR_CTRL     = 6'h01;
  localparam logic [5:0] ADDR_STATUS   = 6'h02;
  localparam logic [5:0] ADDR_PROGRESS = 6'h03;
  localparam logic [5:0] ADDR_X0       = 6'h04;
  localparam logic [5:0] ADDR_Y0       = 6'h05;
  localparam logic [5:0] ADDR_DXDI     = 6'h06;
  localparam logic [5:0] ADDR_DXDJ     = 6'h07;
  localparam logic [5:0] ADDR_DYDI     = 6'h08;
  localparam logic [5:0] ADDR_DYDJ     = 6'h09;
  localparam logic [5:0] ADDR_FOOT     = 6'h0A;
  localparam logic [5:0] ADDR_LINES    = 6'h0B;
  localparam logic [5:0] ADDR_SRC_ROWS = 6'h0C;
  localparam logic [5:0] ADDR_GAIN     = 6'h0D;

  localparam logic [31:0] ID_VALUE = {16'h4742, 4'h0, 4'(LANES), 8'h01};

  // Refusal codes
  localparam logic [2:0] CODE_NONE  = 3'd0;
  localparam logic [2:0] CODE_BUSY  = 3'd1;
  localparam logic [2:0] CODE_SIZE  = 3'd2;
  localparam logic [2:0] CODE_COUNT = 3'd3;
  localparam logic [2:0] CODE_XSTEP = 3'd4;
  localparam logic [2:0] CODE_YSTEP = 3'd5;
  localparam logic [2:0] CODE_SPAN  = 3'd6;
  localparam logic [2:0] CODE_RANGE = 3'd7;

  // Start check limits
  localparam logic [9:0]  FOOT_WIDTH_MAX  = 10'd512;
  localparam logic [8:0]  FOOT_HEIGHT_MAX = 9'd256;
  localparam logic [31:0] DXDI_MAX        = 32'h0020_0000;
  localparam logic [31:0] DYDI_MAX        = 32'h0000_0400;
  localparam logic [20:0] SPAN_MAX        = 21'd1008;
  localparam int          LINE_BITS       = 16;

  logic        request_sync;
  logic        performed_q;
  logic        acknowledge_q;
  logic        running_q;
  logic        access;
  logic        access_write;
  logic        config_address;
  logic        config_write;
  logic        config_refused;
  logic        ctrl_write;
  logic        clear;
  logic        start;
  logic        accept;
  logic        refuse;
  logic [2:0]  start_code;

  logic [31:0] x0_q;
  logic [31:0] y0_q;
  logic [31:0] dxdi_q;
  logic [31:0] dxdj_q;
  logic [31:0] dydi_q;
  logic [31:0] dydj_q;
  logic [9:0]  foot_width_q;
  logic [8:0]  foot_height_q;
  logic [15:0] lines_q;
  logic [14:0] src_rows_q;
  logic [15:0] gain_q;

  logic        busy_q;
  logic        done_q;
  logic        refused_q;
  logic [2:0]  err_code_q;
  logic        write_refused_q;
  logic        framing_q;
  logic        strip_start_q;
  logic [31:0] status;

  logic        size_bad;
  logic        count_bad;
  logic        xstep_bad;
  logic        ystep_bad;
  logic        span_bad;
  logic [10:0] dydi_magnitude;
  logic [20:0] dydi_reach;
  logic [31:0] line_spread;
  logic [20:0] span;
  logic [2:0]  config_code;
  logic [2:0]  config_code_q;

  logic        check_begin;
  logic        check_end;
  logic        checking_q;
  logic [4:0]  check_step_q;
  logic [15:0] multiplier_q;
  logic [47:0] product_q;
  logic [48:0] highest;
  logic [33:0] lowest;
  logic        range_bad;

  logic [31:0] read_value;
  logic [31:0] read_hold_q;

  // --------------------------------------------------------------------------
  // Request and acknowledge
  // --------------------------------------------------------------------------

  gbr_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  // An access runs in the one cycle where the synchronized request is up and
  // not yet performed. The holding registers are stable from then on. A start
  // is acknowledged only once its range check has ended.
  assign access = request_sync & ~performed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      performed_q   <= 1'b0;
      acknowledge_q <= 1'b0;
      running_q     <= 1'b0;
    end else begin
      performed_q   <= request_sync;
      acknowledge_q <= request_sync & performed_q & ~checking_q;
      running_q     <= 1'b1;
    end
  end

  assign gate_enable = access | checking_q;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  assign access_write   = access & hold_write;
  assign config_address = (hold_address >= ADDR_X0) & (hold_address <= ADDR_GAIN);
  assign config_write   = access_write & ~busy_q;
  assign config_refused = access_write & busy_q & config_address;
  assign ctrl_write     = access_write & (hold_address == ADDR_CTRL);
  assign clear          = ctrl_write & hold_wdata[1];
  assign start          = ctrl_write & hold_wdata[0];

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      x0_q          <= '0;
      y0_q          <= '0;
      dxdi_q        <= '0;
      dxdj_q        <= '0;
      dydi_q        <= '0;
      dydj_q        <= '0;
      foot_width_q  <= '0;
      foot_height_q <= '0;
      lines_q       <= '0;
      src_rows_q    <= '0;
      gain_q        <= '0;
    end else if (config_write) begin
      case (hold_address)
        ADDR_X0: begin
          x0_q <= hold_wdata;
        end
        ADDR_Y0: begin
          y0_q <= hold_wdata;
        end
        ADDR_DXDI: begin
          dxdi_q <= hold_wdata;
        end
        ADDR_DXDJ: begin
          dxdj_q <= hold_wdata;
        end
        ADDR_DYDI: begin
          dydi_q <= hold_wdata;
        end
        ADDR_DYDJ: begin
          dydj_q <= hold_wdata;
        end
        ADDR_FOOT: begin
          foot_width_q  <= hold_wdata[9:0];
          foot_height_q <= hold_wdata[24:16];
        end
        ADDR_LINES: begin
          lines_q <= hold_wdata[15:0];
        end
        ADDR_SRC_ROWS: begin
          src_rows_q <= hold_wdata[14:0];
        end
        ADDR_GAIN: begin
          gain_q <= hold_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Start checks
  // --------------------------------------------------------------------------

  assign size_bad  = (foot_width_q == '0) | (foot_width_q > FOOT_WIDTH_MAX) |
                     (foot_height_q == '0) | (foot_height_q > FOOT_HEIGHT_MAX);
  assign count_bad = (lines_q == '0) | (src_rows_q == '0);
  assign xstep_bad = dxdi_q[31] | (dxdi_q > DXDI_MAX);
  assign ystep_bad = ($signed(dydi_q) > $signed(DYDI_MAX)) |
                     ($signed(dydi_q) < -$signed(DYDI_MAX)) |
                     dydj_q[31];

  // The span is only reported when the step checks pass, so |DYDI| is at most
  // 0x400 and DYDJ is not negative there. These widths then hold the sums of
  // code 6 exactly.
  assign dydi_magnitude = dydi_q[31] ? 11'(-dydi_q) : dydi_q[10:0];
  assign dydi_reach     = 21'({dydi_magnitude, 10'd0}) - 21'(dydi_magnitude);
  assign line_spread    = 32'(dydi_reach) + {1'b0, dydj_q[30:0]};
  assign span           = 21'(line_spread >> 12) + 21'(foot_height_q) + 21'd1;
  assign span_bad       = span > SPAN_MAX;

  always_comb begin
    if (size_bad) begin
      config_code = CODE_SIZE;
    end else if (count_bad) begin
      config_code = CODE_COUNT;
    end else if (xstep_bad) begin
      config_code = CODE_XSTEP;
    end else if (ystep_bad) begin
      config_code = CODE_YSTEP;
    end else if (span_bad) begin
      config_code = CODE_SPAN;
    end else begin
      config_code = CODE_NONE;
    end
  end

  // The code is registered to shorten the start path. A start can never
  // follow a configuration write in the next cycle, since every access takes
  // a full handshake.
  always_ff @(posedge clk) begin
    config_code_q <= config_code;
  end

  // Range check of code 7
  // (LINES - 1) * DYDJ is formed one multiplier bit a cycle, from the top
  // bit down, so the check costs one adder and ends 16 cycles after the
  // start access. The configuration cannot change meanwhile, because the
  // start is not acknowledged before the check ends.
  assign check_begin = start & ~busy_q & (config_code_q == CODE_NONE);
  assign check_end   = checking_q & (check_step_q == 5'(LINE_BITS));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      checking_q   <= 1'b0;
      check_step_q <= '0;
    end else if (check_begin) begin
      checking_q   <= 1'b1;
      check_step_q <= '0;
    end else if (check_end) begin
      checking_q   <= 1'b0;
    end else if (checking_q) begin
      check_step_q <= check_step_q + 5'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (check_begin) begin
      multiplier_q <= lines_q - 16'd1;
      product_q    <= '0;
    end else begin
      multiplier_q <= multiplier_q << 1;
      product_q    <= (product_q << 1) + (multiplier_q[15] ? {17'd0, dydj_q[30:0]} : 48'd0);
    end
  end

  // DYDI is within 0x400 and DYDJ not negative once codes 2 to 6 pass
  assign highest   = 49'($signed(y0_q)) + 49'(product_q) + (dydi_q[31] ? 49'd0 : 49'(dydi_reach));
  assign lowest    = 34'($signed(y0_q)) - (dydi_q[31] ? 34'(dydi_reach) : 34'd0);
  assign range_bad = ($signed(highest) >= 49'sh0_8000_0000) | ($signed(lowest) < -34'sh0_8000_0000);

  assign start_code = busy_q ? CODE_BUSY : config_code_q;
  assign accept     = check_end & ~range_bad;
  assign refuse     = (start & (start_code != CODE_NONE)) | (check_end & range_bad);

  // --------------------------------------------------------------------------
  // Status and start
  // --------------------------------------------------------------------------

  // A core event in the cycle of a clear wins, so no event is lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q          <= 1'b0;
      done_q          <= 1'b0;
      refused_q       <= 1'b0;
      err_code_q      <= CODE_NONE;
      write_refused_q <= 1'b0;
      framing_q       <= 1'b0;
      strip_start_q   <= 1'b0;
    end else begin
      busy_q          <= accept | (busy_q & ~strip_finished);
      done_q          <= strip_finished | (done_q & ~clear & ~accept);
      refused_q       <= refuse | (refused_q & ~clear & ~accept);
      write_refused_q <= config_refused | (write_refused_q & ~clear);
      framing_q       <= framing_error | (framing_q & ~clear);
      strip_start_q   <= accept;
      if (check_end && range_bad) begin
        err_code_q <= CODE_RANGE;
      end else if (refuse) begin
        err_code_q <= start_code;
      end else if (clear || accept) begin
        err_code_q <= CODE_NONE;
      end
    end
  end

  assign status = {22'd0, framing_q, write_refused_q, 1'b0, err_code_q, 1'b0, refused_q, done_q, busy_q};

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    case (hold_address)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_STATUS: begin
        read_value = status;
      end
      ADDR_PROGRESS: begin
        read_value = {rows_written, lines_done};
      end
      ADDR_X0: begin
        read_value = x0_q;
      end
      ADDR_Y0: begin
        read_value = y0_q;
      end
      ADDR_DXDI: begin
        read_value = dxdi_q;
      end
      ADDR_DXDJ: begin
        read_value = dxdj_q;
      end
      ADDR_DYDI: begin
        read_value = dydi_q;
      end
      ADDR_DYDJ: begin
        read_value = dydj_q;
      end
      ADDR_FOOT: begin
        read_value = {7'd0, foot_height_q, 6'd0, foot_width_q};
      end
      ADDR_LINES: begin
        read_value = {16'd0, lines_q};
      end
      ADDR_SRC_ROWS: begin
        read_value = {17'd0, src_rows_q};
      end
      ADDR_GAIN: begin
        read_value = {16'd0, gain_q};
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // The gated clock ticks only in the cycle of an access, so the holding
  // register needs no enable. A write loads it too, so cfg_rdata then shows
  // the old contents of the written address.
  always_ff @(posedge gclk) begin
    read_hold_q <= read_value;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign acknowledge_level = acknowledge_q;
  assign read_hold         = read_hold_q;
  assign core_running      = running_q;
  assign x0                = x0_q;
  assign y0                = y0_q;
  assign dxdi              = dxdi_q;
  assign dxdj              = dxdj_q;
  assign dydi              = dydi_q;
  assign dydj              = dydj_q;
  assign foot_width        = foot_width_q;
  assign foot_height       = foot_height_q;
  assign lines             = lines_q;
  assign src_rows          = src_rows_q;
  assign gain              = gain_q;
  assign strip_start       = strip_start_q;
  assign busy              = busy_q;

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  a_finish_when_busy : assert property (
    @(posedge clk) disable iff (!rst_n)
    strip_finished |-> busy_q
  );

endmodule
