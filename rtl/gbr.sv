// ----------------------------------------------------------------------------
// gbr.sv    Gray bitmap resampler top level
// ----------------------------------------------------------------------------

module gbr #(
  parameter int LANES = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_clk,
  input  logic               cfg_rst_n,
  input  logic [63:0]        s_axis_tdata,
  input  logic               s_axis_tvalid,
  input  logic               s_axis_tlast,
  input  logic               s_axis_tuser,
  output logic               s_axis_tready,
  output logic [8*LANES-1:0] m_dose_data,
  output logic               m_dose_valid,
  input  logic               m_dose_stop,
  input  logic               cfg_req,
  input  logic               cfg_write,
  input  logic [5:0]         cfg_addr,
  input  logic [31:0]        cfg_wdata,
  output logic               cfg_ack,
  output logic [31:0]        cfg_rdata,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [8:0]         scan_in,
  output logic [8:0]         scan_out
);

  localparam int SB = gbr_pkg::sideband_width(LANES);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic port_rst_n;
  logic core_released;

  gbr_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  gbr_reset_sync u_port_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // The register port sees a core reset at once through this copy, so that
  // cfg_ack never rises while the core is in reset.
  gbr_reset_sync u_core_reset_port_sync (
    .clk       (cfg_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_released)
  );

  // --------------------------------------------------------------------------
  // Nets between units
  // --------------------------------------------------------------------------

  // Stream input to writer
  logic               beat_valid;
  logic [63:0]        beat_data;
  logic               beat_last;
  logic               beat_user;
  logic               beat_take;

  // Writer to band store
  logic               write_load;
  logic [5:0]         write_slot;
  logic [1:0]         write_group;
  logic [255:0]       write_words;
  logic [43:0]        write_counts;
  logic               hold;
  logic [15:0]        rows_written;
  logic               framing_error;

  // Generator to band store
  logic [15:0]        low_mark;
  logic [15:0]        lines_done;
  logic               read_valid;
  logic [5:0]         read_slot;
  logic [3:0]         read_window;
  logic [SB-1:0]      op_sideband;

  // Broadcast
  logic [255:0]       bc_words;
  logic [43:0]        bc_count_even;
  logic [43:0]        bc_count_odd;
  logic [SB-1:0]      bc_sideband;

  // Lanes to dose output
  logic [18*LANES-1:0] lane_sums;
  logic [LANES-1:0]    lane_end_valid;
  logic [LANES-1:0]    lane_strip_end;
  logic                strip_finished;
  logic                stop_q;

  // Register port crossing
  logic               request_level;
  logic               hold_write;
  logic [5:0]         hold_address;
  logic [31:0]        hold_wdata;
  logic               acknowledge_level;
  logic [31:0]        read_hold;
  logic               core_running;

  // Configuration and control
  logic [31:0]        x0;
  logic [31:0]        y0;
  logic [31:0]        dxdi;
  logic [31:0]        dxdj;
  logic [31:0]        dydi;
  logic [31:0]        dydj;
  logic [9:0]         foot_width;
  logic [8:0]         foot_height;
  logic [15:0]        lines;
  logic [14:0]        src_rows;
  logic [15:0]        gain;
  logic               strip_start;
  logic               busy;

  // Stall and clock gating
  logic               advance;
  logic               writer_busy;
  logic               generator_busy;
  logic               regs_busy;
  logic               read_busy;
  logic [LANES-1:0]   lane_busy;
  logic               dose_busy;
  logic               writer_enable;
  logic               write_enable;
  logic               generator_enable;
  logic               regs_enable;
  logic               read_enable;
  logic [LANES-1:0]   lane_enable;
  logic               dose_enable;
  logic               writer_gclk;
  logic               write_gclk;
  logic               read_gclk;
  logic               generator_gclk;
  logic [LANES-1:0]   lane_gclk;
  logic               dose_gclk;
  logic               regs_gclk;

  // --------------------------------------------------------------------------
  // Root clock gates
  // --------------------------------------------------------------------------

  gbr_clock_gate u_writer_gate (
    .clk         (clk),
    .enable      (writer_enable),
    .test_enable (scan_en),
    .gated_clk   (writer_gclk)
  );

  gbr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_gclk)
  );

  gbr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_gclk)
  );

  gbr_clock_gate u_generator_gate (
    .clk         (clk),
    .enable      (generator_enable),
    .test_enable (scan_en),
    .gated_clk   (generator_gclk)
  );

  gbr_clock_gate u_dose_gate (
    .clk         (clk),
    .enable      (dose_enable),
    .test_enable (scan_en),
    .gated_clk   (dose_gclk)
  );

  gbr_clock_gate u_regs_gate (
    .clk         (clk),
    .enable      (regs_enable),
    .test_enable (scan_en),
    .gated_clk   (regs_gclk)
  );

  // --------------------------------------------------------------------------
  // Source path
  // --------------------------------------------------------------------------

  gbr_stream_in u_stream_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_user     (beat_user),
    .beat_take     (beat_take)
  );

  gbr_band_writer u_band_writer (
    .clk           (clk),
    .gclk          (writer_gclk),
    .rst_n         (core_rst_n),
    .gate_enable   (writer_busy),
    .strip_start   (strip_start),
    .strip_running (busy),
    .src_rows      (src_rows),
    .low_mark      (low_mark),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_user     (beat_user),
    .beat_take     (beat_take),
    .write_load    (write_load),
    .write_slot    (write_slot),
    .write_group   (write_group),
    .write_words   (write_words),
    .write_counts  (write_counts),
    .hold          (hold),
    .rows_written  (rows_written),
    .framing_error (framing_error)
  );

  gbr_band_store #(
    .LANES (LANES)
  ) u_band_store (
    .clk           (clk),
    .write_gclk    (write_gclk),
    .read_gclk     (read_gclk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_load    (write_load),
    .write_slot    (write_slot),
    .write_group   (write_group),
    .write_words   (write_words),
    .write_counts  (write_counts),
    .hold          (hold),
    .advance       (advance),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_window   (read_window),
    .op_sideband   (op_sideband),
    .read_busy     (read_busy),
    .bc_words      (bc_words),
    .bc_count_even (bc_count_even),
    .bc_count_odd  (bc_count_odd),
    .bc_sideband   (bc_sideband)
  );

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  gbr_footprint_gen #(
    .LANES (LANES)
  ) u_footprint_gen (
    .gclk         (generator_gclk),
    .rst_n        (core_rst_n),
    .advance      (advance),
    .strip_start  (strip_start),
    .x0           (x0),
    .y0           (y0),
    .dxdi         (dxdi),
    .dxdj         (dxdj),
    .dydi         (dydi),
    .dydj         (dydj),
    .foot_width   (foot_width),
    .foot_height  (foot_height),
    .lines        (lines),
    .src_rows     (src_rows),
    .rows_written (rows_written),
    .gate_enable  (generator_busy),
    .low_mark     (low_mark),
    .lines_done   (lines_done),
    .read_valid   (read_valid),
    .read_slot    (read_slot),
    .read_window  (read_window),
    .op_sideband  (op_sideband)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane

    gbr_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (lane_gclk[k])
    );

    gbr_coverage_lane u_lane (
      .gclk          (lane_gclk[k]),
      .rst_n         (core_rst_n),
      .busy          (lane_busy[k]),
      .bc_words      (bc_words),
      .bc_count_even (bc_count_even),
      .bc_count_odd  (bc_count_odd),
      .bc_common     (bc_sideband[gbr_pkg::OP_COMMON-1:0]),
      .bc_lane       (bc_sideband[gbr_pkg::OP_COMMON + gbr_pkg::LANE_FIELDS*k +: gbr_pkg::LANE_FIELDS]),
      .sum           (lane_sums[18*k +: 18]),
      .end_valid     (lane_end_valid[k]),
      .strip_end     (lane_strip_end[k])
    );

  end

  // Every lane sees the same operations, so lane 0 speaks for all of them
  logic unused_lane_flags;

  assign unused_lane_flags = ^{lane_end_valid[LANES-1:1], lane_strip_end[LANES-1:1]};

  gbr_dose_out #(
    .LANES (LANES)
  ) u_dose_out (
    .clk            (clk),
    .gclk           (dose_gclk),
    .rst_n          (core_rst_n),
    .busy           (dose_busy),
    .advance        (advance),
    .gain           (gain),
    .end_valid      (lane_end_valid[0]),
    .strip_end      (lane_strip_end[0]),
    .sums           (lane_sums),
    .m_dose_stop    (m_dose_stop),
    .stop_q         (stop_q),
    .m_dose_data    (m_dose_data),
    .m_dose_valid   (m_dose_valid),
    .strip_finished (strip_finished)
  );

  gbr_stall_ctrl #(
    .LANES (LANES)
  ) u_stall_ctrl (
    .stop_q           (stop_q),
    .hold             (hold),
    .advance          (advance),
    .writer_busy      (writer_busy),
    .write_load       (write_load),
    .generator_busy   (generator_busy),
    .regs_busy        (regs_busy),
    .read_busy        (read_busy),
    .lane_busy        (lane_busy),
    .dose_busy        (dose_busy),
    .writer_enable    (writer_enable),
    .write_enable     (write_enable),
    .generator_enable (generator_enable),
    .regs_enable      (regs_enable),
    .read_enable      (read_enable),
    .lane_enable      (lane_enable),
    .dose_enable      (dose_enable)
  );

  // --------------------------------------------------------------------------
  // Register port and register file
  // --------------------------------------------------------------------------

  gbr_cfg_port u_cfg_port (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (port_rst_n),
    .core_released     (core_released),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .request_level     (request_level),
    .hold_write        (hold_write),
    .hold_address      (hold_address),
    .hold_wdata        (hold_wdata),
    .acknowledge_level (acknowledge_level),
    .read_hold         (read_hold),
    .core_running      (core_running)
  );

  gbr_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk),
    .gclk              (regs_gclk),
    .rst_n             (core_rst_n),
    .gate_enable       (regs_busy),
    .request_level     (request_level),
    .hold_write        (hold_write),
    .hold_address      (hold_address),
    .hold_wdata        (hold_wdata),
    .acknowledge_level (acknowledge_level),
    .read_hold         (read_hold),
    .core_running      (core_running),
    .x0                (x0),
    .y0                (y0),
    .dxdi              (dxdi),
    .dxdj              (dxdj),
    .dydi              (dydi),
    .dydj              (dydj),
    .foot_width        (foot_width),
    .foot_height       (foot_height),
    .lines             (lines),
    .src_rows          (src_rows),
    .gain              (gain),
    .strip_start       (strip_start),
    .busy              (busy),
    .strip_finished    (strip_finished),
    .framing_error     (framing_error),
    .lines_done        (lines_done),
    .rows_written      (rows_written)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

endmodule
