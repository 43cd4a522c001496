// ----------------------------------------------------------------------------
// gbr_footprint_gen.sv    Warp stepper, pass former and row sequencer
// ----------------------------------------------------------------------------

module gbr_footprint_gen #(
  parameter int LANES = 5
) (
  input  logic                                      gclk,
  input  logic                                      rst_n,
  input  logic                                      advance,
  input  logic                                      strip_start,
  input  logic [31:0]                               x0,
  input  logic [31:0]                               y0,
  input  logic [31:0]                               dxdi,
  input  logic [31:0]                               dxdj,
  input  logic [31:0]                               dydi,
  input  logic [31:0]                               dydj,
  input  logic [9:0]                                foot_width,
  input  logic [8:0]                                foot_height,
  input  logic [15:0]                               lines,
  input  logic [14:0]                               src_rows,
  input  logic [15:0]                               rows_written,
  output logic                                      gate_enable,
  output logic [15:0]                               low_mark,
  output logic [15:0]                               lines_done,
  output logic                                      read_valid,
  output logic [5:0]                                read_slot,
  output logic [3:0]                                read_window,
  output logic [gbr_pkg::sideband_width(LANES)-1:0] op_sideband
);

  localparam int PIXELS     = 1024;
  localparam int EDGE_LIMIT = 16384;

  // With DXDI at most 32 pixels and FW at most 512, a window splits a line's
  // lanes only from the seventh lane on, so six lanes never need the check.
  localparam bit SPLITS     = LANES > 6;

  // ==========================================================================
  // Arithmetic functions
  // ==========================================================================

  function automatic logic [31:0] multiple(input logic [31:0] value, input int factor);
    logic [31:0] sum;
    sum = '0;
    for (int position = 0; position < 4; position++) begin
      if (factor[position]) begin
        sum = sum + (value << position);
      end
    end
    return sum;
  endfunction

  function automatic logic [14:0] clip_edge(input logic signed [21:0] value);
    if (value < 0) begin
      return '0;
    end
    if (value > 22'sd16384) begin
      return 15'(EDGE_LIMIT);
    end
    return value[14:0];
  endfunction

  function automatic logic [18:0] clip_row(input logic signed [21:0] value, input logic [18:0] limit);
    if (value < 0) begin
      return '0;
    end
    if (value > signed'({3'b000, limit})) begin
      return limit;
    end
    return value[18:0];
  endfunction

  // Sub-pixel part of Y at the middle lane of a pass. The start check bounds
  // DYDI to 2^-6, so the middle lane lies within two sixteenths of lane 0
  // and only the low bits of Y take part.
  function automatic logic [14:0] middle_fraction(input logic [11:0] base, input logic [3:0] middle,
                                                  input logic [11:0] slope);
    logic signed [14:0] step;
    logic signed [14:0] fraction;
    step = 15'(signed'(slope));
    fraction = signed'(15'(base));
    for (int position = 0; position < 3; position++) begin
      if (middle[position]) begin
        fraction = fraction + (step <<< position);
      end
    end
    return fraction;
  endfunction

  // Top and bottom edge from lane 0's quantized Y and the middle fraction.
  // The start check keeps Y inside the 32-bit range, so the sum never wraps.
  function automatic logic [37:0] extent(input logic [19:0] base, input logic [14:0] fraction,
                                         input logic [8:0] height, input logic [18:0] limit);
    logic signed [2:0]  carry;
    logic signed [21:0] top;
    logic signed [21:0] bottom;
    carry = 3'(signed'(fraction) >>> 12);
    top = 22'(signed'(base)) + 22'(carry);
    bottom = top + signed'(22'(height));
    return {clip_row(top, limit), clip_row(bottom, limit)};
  endfunction

  // ==========================================================================
  // Strip constants
  // ==========================================================================

  // These reload on every edge from the configuration, which is frozen while
  // a strip runs. beat_step_x holds DXDI while the lanes are spread at start,
  // and the line steps follow the beat steps one edge later, which is still
  // before their first use.
  logic        setup_active;
  logic [2:0]  setup_lane;
  logic [31:0] beat_step_x;
  logic [31:0] line_step_x;
  logic [31:0] beat_step_y;
  logic [31:0] line_step_y;
  logic [18:0] row_limit;

  assign row_limit = {src_rows, 4'b0000};

  always_ff @(posedge gclk) begin
    if (strip_start || (setup_active && setup_lane != 3'(LANES - 1))) begin
      beat_step_x <= dxdi;
    end else begin
      beat_step_x <= multiple(dxdi, LANES);
    end
    line_step_x <= beat_step_x + dxdj - (dxdi << 10);
    beat_step_y <= multiple(dydi, LANES);
    line_step_y <= beat_step_y + dydj - (dydi << 10);
  end

  // Lane spreading: lane k adds DXDI on k edges after the start
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      setup_active <= 1'b0;
      setup_lane   <= '0;
    end else if (strip_start) begin
      setup_active <= 1'b1;
      setup_lane   <= 3'd1;
    end else if (setup_active) begin
      setup_active <= setup_lane != 3'(LANES - 1);
      setup_lane   <= setup_lane + 3'd1;
    end
  end

  // ==========================================================================
  // Look-ahead beat (stage N)
  // ==========================================================================

  // Position and Y of the beat that the beat register loads next. Y is kept
  // at lane 0 and at the same position continued on the next line, with the
  // sub-pixel part of Y at each piece's middle lane.
  logic        next_valid;
  logic [9:0]  next_pixel;
  logic [15:0] next_lines_left;
  logic        next_wraps;
  logic        next_last;
  logic [3:0]  next_split;
  logic [31:0] next_y;
  logic [31:0] next_y_next_line;
  logic [14:0] next_fraction_first;
  logic [14:0] next_fraction_second;

  logic        beat_load;
  logic [9:0]  step_pixel;
  logic [15:0] step_lines_left;
  logic        step_wraps;
  logic [3:0]  step_split;
  logic [31:0] step_y;
  logic [31:0] step_y_next_line;

  always_comb begin
    if (strip_start) begin
      step_pixel = '0;
      step_lines_left = lines - 16'd1;
      step_y = y0;
      step_y_next_line = y0 + dydj - (dydi << 10);
    end else begin
      step_pixel = next_pixel + 10'(LANES);
      step_lines_left = next_lines_left - 16'(next_wraps);
      step_y = (next_wraps ? next_y_next_line : next_y) + beat_step_y;
      step_y_next_line = next_y_next_line + (next_wraps ? line_step_y : beat_step_y);
    end
    step_wraps = step_pixel >= 10'(PIXELS - LANES);
    step_split = step_wraps ? 4'(11'(PIXELS) - {1'b0, step_pixel}) : 4'(LANES);
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (strip_start) begin
      next_valid <= 1'b1;
    end else if (beat_load) begin
      next_valid <= !next_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (strip_start || beat_load) begin
      next_pixel           <= step_pixel;
      next_lines_left      <= step_lines_left;
      next_wraps           <= step_wraps;
      next_last            <= step_wraps && step_lines_left == '0;
      next_split           <= step_split;
      next_y               <= step_y;
      next_y_next_line     <= step_y_next_line;
      next_fraction_first  <= middle_fraction(step_y[11:0], (step_split - 4'd1) >> 1, dydi[11:0]);
      next_fraction_second <= middle_fraction(step_y_next_line[11:0], (step_split + 4'(LANES - 1)) >> 1,
                                              dydi[11:0]);
    end
  end

  // ==========================================================================
  // Beat register (stage B)
  // ==========================================================================

  // lane_x holds X of every lane of the beat. A beat takes one pass, or two
  // when it crosses a line or a window splits it at the first lane of
  // beat_boundary.
  logic             beat_valid;
  logic             beat_second;
  logic [9:0]       beat_pixel;
  logic             beat_last;
  logic [3:0]       beat_boundary;
  logic [31:0]      lane_x [LANES];
  logic [18:0]      piece_top    [2];
  logic [18:0]      piece_bottom [2];

  logic             correcting;
  logic [2:0]       split_lane;
  logic [37:0]      extent_first;
  logic [37:0]      extent_second;
  logic [31:0]      lane_x_step [LANES];

  // Next X of every lane
  always_comb begin
    logic [10:0] pixel;
    logic        crossing;
    for (int lane = 0; lane < LANES; lane++) begin
      pixel = {1'b0, beat_pixel} + 11'(lane);
      crossing = pixel >= 11'(PIXELS - LANES) && pixel < 11'(PIXELS);
      lane_x_step[lane] = lane_x[lane] + (crossing ? line_step_x : beat_step_x);
    end
  end

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (strip_start) begin
        lane_x[lane] <= x0;
      end else if ((setup_active && 3'(lane) >= setup_lane) || (beat_load && beat_valid)) begin
        lane_x[lane] <= lane_x_step[lane];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (strip_start) begin
      beat_pixel <= '0;
    end else if (beat_load) begin
      beat_pixel    <= next_pixel;
      beat_last     <= next_last;
      beat_boundary <= next_split;
    end else if (correcting) begin
      beat_boundary <= {1'b0, split_lane};
    end
  end

  // Vertical extents of the two pieces
  always_ff @(posedge gclk) begin
    if (beat_load || correcting) begin
      piece_top[0]    <= extent_first[37:19];
      piece_bottom[0] <= extent_first[18:0];
      piece_top[1]    <= extent_second[37:19];
      piece_bottom[1] <= extent_second[18:0];
    end
  end

  // ==========================================================================
  // Pass of the beat register
  // ==========================================================================

  logic [14:0]      lane_left  [LANES];
  logic [14:0]      lane_right [LANES];
  logic [LANES-1:0] lane_empty;
  logic [3:0]       lane_low   [LANES];
  logic [LANES-1:0] lane_used;
  logic [LANES-1:0] pass_active;
  logic [3:0]       pass_window;
  logic             pass_beat_end;
  logic             pass_line_end;
  logic [18:0]      pass_top;
  logic [18:0]      pass_bottom;

  // Lane edges. The empty test and the low word are taken before clipping,
  // which is shorter than comparing the clipped edges.
  always_comb begin
    logic signed [21:0] left;
    logic signed [21:0] right;
    for (int lane = 0; lane < LANES; lane++) begin
      left = 22'(signed'(lane_x[lane][31:12]));
      right = left + 22'(foot_width);
      lane_left[lane] = clip_edge(left);
      lane_right[lane] = clip_edge(right);
      lane_empty[lane] = left >= 22'sd16384 || right <= 0 || foot_width == '0;
      lane_low[lane] = left < 0 ? 4'd0 : left[13:10];
      lane_used[lane] = !(beat_last && {1'b0, beat_pixel} + 11'(lane) >= 11'(PIXELS));
    end
  end

  always_comb begin
    logic [10:0]      pixel;
    logic [LANES-1:0] second;
    logic [LANES-1:0] line_end;
    for (int lane = 0; lane < LANES; lane++) begin
      pixel = {1'b0, beat_pixel} + 11'(lane);
      line_end[lane] = pixel == 11'(PIXELS - 1);
      second[lane] = 4'(lane) >= beat_boundary;
      pass_active[lane] = lane_used[lane] && (second[lane] == beat_second);
    end

    // Window of the first non-empty lane
    pass_window = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (pass_active[lane] && !lane_empty[lane]) begin
        pass_window = lane_low[lane];
      end
    end
    if (pass_window > 4'd12) begin
      pass_window = 4'd12;
    end

    pass_beat_end = beat_second || (lane_used & second) == '0;
    pass_line_end = (pass_active & line_end) != '0;
    pass_top = piece_top[beat_second];
    pass_bottom = piece_bottom[beat_second];
  end

  // ==========================================================================
  // Window split check, seven and eight lanes
  // ==========================================================================

  logic split_hold;

  if (SPLITS) begin : g_split

    // Edge words of the beat register's lanes, registered from the next X
    logic [LANES-1:0] geometry_empty;
    logic [3:0]       geometry_low  [LANES];
    logic [3:0]       geometry_high [LANES];
    logic             corrected;
    logic [31:0]      beat_y;
    logic [14:0]      split_fraction_first;
    logic [14:0]      split_fraction_second;
    logic             split_found;
    logic [2:0]       split_first;

    always_ff @(posedge gclk) begin
      logic signed [21:0] left;
      logic signed [21:0] right;
      logic [14:0]        right_edge;
      if (beat_load) begin
        beat_y <= next_y;
        for (int lane = 0; lane < LANES; lane++) begin
          left = 22'(signed'(beat_valid ? lane_x_step[lane][31:12] : lane_x[lane][31:12]));
          right = left + 22'(foot_width);
          right_edge = clip_edge(right);
          geometry_empty[lane] <= left >= 22'sd16384 || right <= 0 || foot_width == '0;
          geometry_low[lane] <= left < 0 ? 4'd0 : left[13:10];
          geometry_high[lane] <= 4'((right_edge - 15'd1) >> 10);
        end
      end
    end

    // First lane that misses the window of the beat's first non-empty lane
    always_comb begin
      logic [3:0] low;
      logic [3:0] window;
      low = '0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (!geometry_empty[lane]) begin
          low = geometry_low[lane];
        end
      end
      window = (low > 4'd12) ? 4'd12 : low;
      split_found = 1'b0;
      split_first = '0;
      for (int lane = LANES - 1; lane > 0; lane--) begin
        if (!geometry_empty[lane] && {1'b0, geometry_high[lane]} > {1'b0, window} + 5'd3) begin
          split_found = 1'b1;
          split_first = 3'(lane);
        end
      end
    end

    assign split_hold = beat_valid && !beat_second && !corrected && beat_boundary == 4'(LANES) && split_found;

    // The pieces' extents are recomputed for their own middle lanes in the
    // cycle after the split is found, and the pass waits for them.
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        correcting <= 1'b0;
        corrected  <= 1'b0;
      end else if (beat_load) begin
        correcting <= 1'b0;
        corrected  <= 1'b0;
      end else if (correcting) begin
        correcting <= 1'b0;
        corrected  <= 1'b1;
      end else if (split_hold) begin
        correcting <= 1'b1;
      end
    end

    always_ff @(posedge gclk) begin
      if (split_hold) begin
        split_lane            <= split_first;
        split_fraction_first  <= middle_fraction(beat_y[11:0], 4'((split_first - 3'd1) >> 1), dydi[11:0]);
        split_fraction_second <= middle_fraction(beat_y[11:0], ({1'b0, split_first} + 4'(LANES - 1)) >> 1,
                                                 dydi[11:0]);
      end
    end

    always_comb begin
      if (correcting) begin
        extent_first = extent(beat_y[31:12], split_fraction_first, foot_height, row_limit);
        extent_second = extent(beat_y[31:12], split_fraction_second, foot_height, row_limit);
      end else begin
        extent_first = extent(next_y[31:12], next_fraction_first, foot_height, row_limit);
        extent_second = extent(next_y_next_line[31:12], next_fraction_second, foot_height, row_limit);
      end
    end

  end else begin : g_no_split

    assign split_hold = 1'b0;
    assign correcting = 1'b0;
    assign split_lane = '0;

    always_comb begin
      extent_first = extent(next_y[31:12], next_fraction_first, foot_height, row_limit);
      extent_second = extent(next_y_next_line[31:12], next_fraction_second, foot_height, row_limit);
    end

  end

  // ==========================================================================
  // Row sequencer and address register (stage G)
  // ==========================================================================

  // The register holds the next operation of its pass. While that row is not
  // yet written the operation waits here with op_valid low, and it is issued
  // on the first advancing edge that finds op_valid high.
  logic             op_valid;
  logic             op_pending;
  logic             op_rows;
  logic [14:0]      op_row;
  logic [14:0]      op_last_row;
  logic [4:0]       op_last_weight;
  logic [4:0]       op_weight;
  logic             op_first;
  logic             op_last;
  logic             op_beat_end;
  logic             op_strip_end;
  logic             op_pass_beat_end;
  logic             op_pass_strip_end;
  logic             op_pass_line_end;
  logic [3:0]       op_window;
  logic [LANES-1:0] op_active;
  logic [LANES-1:0] op_used;
  logic [14:0]      op_left  [LANES];
  logic [14:0]      op_right [LANES];

  logic             pass_rows;
  logic [14:0]      pass_first_row;
  logic [14:0]      pass_last_row;
  logic             pass_single;
  logic [4:0]       pass_first_weight;
  logic [4:0]       pass_last_weight;
  logic             pass_strip_end;
  logic [14:0]      following_row;
  logic             following_last;
  logic             ready_first;
  logic             ready_following;
  logic             ready_wait;
  logic             op_take;
  logic             op_step;
  logic             op_issue;
  logic             line_finished;
  logic             strip_finished;

  // First operation of the pass
  always_comb begin
    logic [18:0] bottom_less;
    bottom_less = pass_bottom - 19'd1;
    pass_rows = pass_bottom != pass_top;
    pass_first_row = pass_top[18:4];
    pass_last_row = bottom_less[18:4];
    pass_single = pass_first_row == pass_last_row;
    pass_last_weight = {1'b0, bottom_less[3:0]} + 5'd1;
    if (!pass_rows) begin
      pass_first_weight = '0;
    end else if (pass_single) begin
      pass_first_weight = pass_bottom[4:0] - pass_top[4:0];
    end else begin
      pass_first_weight = 5'd16 - {1'b0, pass_top[3:0]};
    end
    pass_strip_end = pass_beat_end && beat_last;
  end

  // Row availability
  assign following_row   = op_row + 15'd1;
  assign following_last  = following_row == op_last_row;
  assign ready_first     = !pass_rows || {1'b0, pass_first_row} < rows_written;
  assign ready_following = {1'b0, following_row} < rows_written;
  assign ready_wait      = !op_rows || {1'b0, op_row} < rows_written;

  assign op_take   = advance && beat_valid && !split_hold && (!op_pending || (op_valid && op_last));
  assign op_step   = advance && op_valid && !op_last;
  assign op_issue  = advance && op_valid;
  assign beat_load = next_valid && !setup_active && !strip_start
                     && (!beat_valid || (op_take && pass_beat_end));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      beat_second <= 1'b0;
    end else if (strip_start) begin
      beat_valid  <= 1'b0;
      beat_second <= 1'b0;
    end else if (beat_load) begin
      beat_valid  <= 1'b1;
      beat_second <= 1'b0;
    end else if (op_take && pass_beat_end) begin
      beat_valid  <= 1'b0;
    end else if (op_take) begin
      beat_second <= 1'b1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      op_pending <= 1'b0;
      op_valid   <= 1'b0;
      read_valid <= 1'b0;
    end else if (op_take) begin
      op_pending <= 1'b1;
      op_valid   <= ready_first;
      read_valid <= ready_first && pass_rows;
    end else if (op_step) begin
      op_valid   <= ready_following;
      read_valid <= ready_following;
    end else if (op_issue) begin
      op_pending <= 1'b0;
      op_valid   <= 1'b0;
      read_valid <= 1'b0;
    end else if (advance && op_pending) begin
      op_valid   <= ready_wait;
      read_valid <= ready_wait && op_rows;
    end
  end

  always_ff @(posedge gclk) begin
    if (op_take) begin
      op_rows           <= pass_rows;
      op_row            <= pass_first_row;
      op_last_row       <= pass_last_row;
      op_last_weight    <= pass_last_weight;
      op_weight         <= pass_first_weight;
      op_first          <= 1'b1;
      op_last           <= !pass_rows || pass_single;
      op_beat_end       <= pass_beat_end && (!pass_rows || pass_single);
      op_strip_end      <= pass_strip_end && (!pass_rows || pass_single);
      op_pass_beat_end  <= pass_beat_end;
      op_pass_strip_end <= pass_strip_end;
      op_pass_line_end  <= pass_line_end;
      op_window         <= pass_window;
      op_active         <= pass_active;
      op_used           <= lane_used;
      op_left           <= lane_left;
      op_right          <= lane_right;
    end else if (op_step) begin
      op_row            <= following_row;
      op_weight         <= following_last ? op_last_weight : 5'd16;
      op_first          <= 1'b0;
      op_last           <= following_last;
      op_beat_end       <= op_pass_beat_end && following_last;
      op_strip_end      <= op_pass_strip_end && following_last;
    end
  end

  assign read_slot   = op_row[5:0];
  assign read_window = op_window;

  // Sideband
  always_comb begin
    int field;
    op_sideband = '0;
    op_sideband[gbr_pkg::OP_VALID] = op_valid;
    op_sideband[gbr_pkg::OP_ROW_VALID] = op_rows;
    op_sideband[gbr_pkg::OP_WEIGHT +: gbr_pkg::WEIGHT_BITS] = op_weight;
    op_sideband[gbr_pkg::OP_FIRST] = op_first;
    op_sideband[gbr_pkg::OP_LAST] = op_last;
    op_sideband[gbr_pkg::OP_BEAT_END] = op_beat_end;
    op_sideband[gbr_pkg::OP_STRIP_END] = op_strip_end;
    for (int lane = 0; lane < LANES; lane++) begin
      field = gbr_pkg::OP_COMMON + gbr_pkg::LANE_FIELDS * lane;
      op_sideband[field + gbr_pkg::LANE_ACTIVE] = op_active[lane];
      op_sideband[field + gbr_pkg::LANE_USED] = op_used[lane];
      op_sideband[field + gbr_pkg::LANE_X0 +: gbr_pkg::EDGE_BITS] = op_left[lane];
      op_sideband[field + gbr_pkg::LANE_X1 +: gbr_pkg::EDGE_BITS] = op_right[lane];
    end
  end

  // ==========================================================================
  // Low mark, progress and gate enable
  // ==========================================================================

  logic        running;
  logic        low_first;
  logic [31:0] line_y;
  logic [15:0] low_next;

  assign line_finished  = op_issue && op_last && op_pass_line_end;
  assign strip_finished = op_issue && op_last && op_pass_strip_end;

  // Low mark of the line whose top edge at pixel 0 is line_y. Y never wraps
  // in an accepted strip, so the far end lies lower exactly when DYDI is
  // negative.
  always_comb begin
    logic [31:0] lower;
    lower = line_y;
    if (dydi[31]) begin
      lower = line_y + (dydi << 10) - dydi;
    end
    low_next = lower[31] ? '0 : 16'(lower >> 16);
  end

  // Line 0's mark is set before its first read, since rows at or above
  // 64 could not be written while the mark still stood at 0.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      low_first  <= 1'b0;
      low_mark   <= '0;
      lines_done <= '0;
    end else if (strip_start) begin
      running    <= 1'b1;
      low_first  <= 1'b1;
      low_mark   <= '0;
      lines_done <= '0;
    end else begin
      low_first <= 1'b0;
      if (strip_finished) begin
        running <= 1'b0;
      end
      if (line_finished) begin
        lines_done <= lines_done + 16'd1;
      end
      if (low_first || (line_finished && !op_pass_strip_end)) begin
        low_mark <= low_next;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (strip_start) begin
      line_y <= y0;
    end else if (low_first || line_finished) begin
      line_y <= line_y + dydj;
    end
  end

  assign gate_enable = running || strip_start;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  read_of_written_row: assert property (
    @(posedge gclk) disable iff (!rst_n)
    advance && read_valid |-> {1'b0, op_row} < rows_written
  );

  read_above_low_mark: assert property (
    @(posedge gclk) disable iff (!rst_n)
    read_valid |-> {1'b0, op_row} >= low_mark
  );

endmodule
