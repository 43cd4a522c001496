--- a/rtl/gbr.sv
+++ b/rtl/gbr.sv
@@ -128,6 +128,7 @@
   logic [15:0]        gain;
   logic [7:0]         dose_max;
   logic               strip_start;
+  logic               strip_takes_rows;
   logic               busy;
 
   // Stall and clock gating
@@ -243,27 +244,28 @@
   );
 
   gbr_band_writer u_band_writer (
-    .clk           (clk),
-    .gclk          (writer_gclk),
-    .rst_n         (core_rst_n),
-    .gate_enable   (writer_busy),
-    .strip_start   (strip_start),
-    .strip_running (busy),
-    .src_rows      (src_rows),
-    .low_mark      (low_mark),
-    .beat_valid    (beat_valid),
-    .beat_data     (beat_data),
-    .beat_last     (beat_last),
-    .beat_user     (beat_user),
-    .beat_take     (beat_take),
-    .write_load    (write_load),
-    .write_slot    (write_slot),
-    .write_group   (write_group),
-    .write_words   (write_words),
-    .write_counts  (write_counts),
-    .hold          (hold),
-    .rows_written  (rows_written),
-    .framing_error (framing_error)
+    .clk              (clk),
+    .gclk             (writer_gclk),
+    .rst_n            (core_rst_n),
+    .gate_enable      (writer_busy),
+    .strip_start      (strip_start),
+    .strip_takes_rows (strip_takes_rows),
+    .strip_running    (busy),
+    .src_rows         (src_rows),
+    .low_mark         (low_mark),
+    .beat_valid       (beat_valid),
+    .beat_data        (beat_data),
+    .beat_last        (beat_last),
+    .beat_user        (beat_user),
+    .beat_take        (beat_take),
+    .write_load       (write_load),
+    .write_slot       (write_slot),
+    .write_group      (write_group),
+    .write_words      (write_words),
+    .write_counts     (write_counts),
+    .hold             (hold),
+    .rows_written     (rows_written),
+    .framing_error    (framing_error)
   );
 
   gbr_band_store #(
@@ -318,6 +320,7 @@
     .foot_height  (foot_height),
     .lines        (lines),
     .src_rows     (src_rows),
+    .takes_rows   (strip_takes_rows),
     .rows_written (rows_written),
     .gate_enable  (generator_busy),
     .low_mark     (low_mark),
@@ -452,6 +455,7 @@
     .gain                    (gain),
     .dose_max                (dose_max),
     .strip_start             (strip_start),
+    .strip_takes_rows        (strip_takes_rows),
     .busy                    (busy),
     .strip_finished          (strip_finished),
     .framing_error           (framing_error),
--- a/rtl/gbr_band_writer.sv
+++ b/rtl/gbr_band_writer.sv
@@ -9,6 +9,7 @@
   output logic         gate_enable,
 
   input  logic         strip_start,
+  input  logic         strip_takes_rows,
   input  logic         strip_running,
   input  logic [14:0]  src_rows,
   input  logic [15:0]  low_mark,
@@ -84,7 +85,7 @@
   always_comb begin
     state_next = state;
     if (strip_start) begin
-      state_next = FIRST;
+      state_next = strip_takes_rows ? FIRST : IDLE;
     end else if (state != IDLE && !strip_running) begin
       state_next = IDLE;
     end else begin
--- a/rtl/gbr_cfg_port.sv
+++ b/rtl/gbr_cfg_port.sv
@@ -26,25 +26,29 @@
   // --------------------------------------------------------------------------
 
   // Bit 2 of the state is the request level itself, so the core side
-  // synchronizes one flip-flop and never a decode. LOST follows an answer that
-  // a core reset took away: the request falls at once, so the answered access
-  // is not performed again after the reset, and cfg_ack stays high until the
-  // host lowers cfg_req.
-  localparam logic [2:0] WAIT    = 3'b000;
-  localparam logic [2:0] IDLE    = 3'b001;
-  localparam logic [2:0] RELEASE = 3'b010;
-  localparam logic [2:0] LOST    = 3'b011;
-  localparam logic [2:0] REQUEST = 3'b100;
-  localparam logic [2:0] ANSWER  = 3'b101;
+  // synchronizes one flip-flop and never a decode, and bit 3 is cfg_ack.
+  // LOST follows an answer that a core reset took away: the request falls at
+  // once, so the answered access is not performed again after the reset, and
+  // cfg_ack stays high until the host lowers cfg_req.
+  //
+  // core_released falls with rst_n at any instant, so every step that it
+  // decides (WAIT to IDLE, REQUEST to ANSWER, ANSWER to LOST) flips one state
+  // bit and nothing else. A reset close to a cfg_clk edge then gives either
+  // the old state or the new one, never a mix of the two.
+  localparam logic [3:0] WAIT    = 4'b0000;
+  localparam logic [3:0] IDLE    = 4'b0001;
+  localparam logic [3:0] RELEASE = 4'b0010;
+  localparam logic [3:0] REQUEST = 4'b0101;
+  localparam logic [3:0] ANSWER  = 4'b1101;
+  localparam logic [3:0] LOST    = 4'b1001;
 
-  logic [2:0]  state_q;
-  logic [2:0]  state_d;
+  logic [3:0]  state_q;
+  logic [3:0]  state_d;
   logic        req_q;
   logic        ack_sync;
   logic        running_sync;
   logic        answered;
-  logic        answer_rise;
-  logic        cfg_ack_q;
+  logic        answer_load;
   logic        core_up;
   logic [31:0] rdata_q;
   logic        hold_write_q;
@@ -100,7 +104,7 @@
   // has crossed, so both are needed for an answer.
   assign core_up     = running_sync & core_released;
   assign answered    = ack_sync & core_up;
-  assign answer_rise = (state_q == REQUEST) & answered;
+  assign answer_load = (state_q == REQUEST) & ack_sync;
 
   // --------------------------------------------------------------------------
   // Sequencer
@@ -152,11 +156,9 @@
 
   always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
     if (!cfg_rst_n) begin
-      state_q   <= WAIT;
-      cfg_ack_q <= 1'b0;
+      state_q <= WAIT;
     end else begin
-      state_q   <= state_d;
-      cfg_ack_q <= (state_d == ANSWER) | (state_d == LOST);
+      state_q <= state_d;
     end
   end
 
@@ -164,8 +166,11 @@
   // Read data
   // --------------------------------------------------------------------------
 
+  // Loaded on the synchronized acknowledge alone, without the core's reset
+  // state, so that only the state bit of cfg_ack decides on an answer. A load
+  // that a core reset leaves unanswered is loaded again after the reset.
   always_ff @(posedge cfg_clk) begin
-    if (answer_rise) begin
+    if (answer_load) begin
       rdata_q <= read_hold;
     end
   end
@@ -178,7 +183,7 @@
   assign hold_write    = hold_write_q;
   assign hold_address  = hold_address_q;
   assign hold_wdata    = hold_wdata_q;
-  assign cfg_ack       = cfg_ack_q;
+  assign cfg_ack       = state_q[3];
   assign cfg_rdata     = rdata_q;
 
   // --------------------------------------------------------------------------
@@ -187,7 +192,7 @@
 
   a_ack_in_handshake : assert property (
     @(posedge cfg_clk) disable iff (!cfg_rst_n)
-    cfg_ack_q == ((state_q == ANSWER) || (state_q == LOST))
+    cfg_ack == ((state_q == ANSWER) || (state_q == LOST))
   );
 
 endmodule
--- a/rtl/gbr_footprint_gen.sv
+++ b/rtl/gbr_footprint_gen.sv
@@ -19,6 +19,7 @@
   input  logic [8:0]                                foot_height,
   input  logic [15:0]                               lines,
   input  logic [14:0]                               src_rows,
+  input  logic                                      takes_rows,
   input  logic [15:0]                               rows_written,
   output logic                                      gate_enable,
   output logic [15:0]                               low_mark,
@@ -483,6 +484,7 @@
   logic             ready_first;
   logic             ready_following;
   logic             ready_wait;
+  logic             row_zero_due;
   logic             op_take;
   logic             op_step;
   logic             op_issue;
@@ -509,11 +511,15 @@
   end
 
   // Row availability
+  // A strip that takes rows finishes only once its row 0 is written, even
+  // where none of its passes reads a row, so that it has taken its own tuser
+  // beat and leaves none for the next strip.
+  assign row_zero_due    = takes_rows && rows_written == '0;
   assign following_row   = op_row + 15'd1;
   assign following_last  = following_row == op_last_row;
-  assign ready_first     = !pass_rows || {1'b0, pass_first_row} < rows_written;
+  assign ready_first     = (!pass_rows || {1'b0, pass_first_row} < rows_written) && !(pass_strip_end && row_zero_due);
   assign ready_following = {1'b0, following_row} < rows_written;
-  assign ready_wait      = !op_rows || {1'b0, op_row} < rows_written;
+  assign ready_wait      = (!op_rows || {1'b0, op_row} < rows_written) && !(op_pass_strip_end && row_zero_due);
 
   assign op_take   = advance && beat_valid && !split_hold && (!op_pending || (op_valid && op_last));
   assign op_step   = advance && op_valid && !op_last;
--- a/rtl/gbr_regs.sv
+++ b/rtl/gbr_regs.sv
@@ -29,6 +29,7 @@
   output logic [15:0] gain,
   output logic [7:0]  dose_max,
   output logic        strip_start,
+  output logic        strip_takes_rows,
   output logic        busy,
   input  logic        strip_finished,
   input  logic        framing_error,
@@ -158,6 +159,9 @@
   logic [47:0] product_q;
   logic [48:0] highest;
   logic [33:0] lowest;
+  logic        extent_above;
+  logic        extent_below;
+  logic        takes_rows_q;
   logic        range_bad;
 
   logic [31:0] read_value;
@@ -353,6 +357,23 @@
   assign lowest    = 34'($signed(y0_q)) - (dydi_q[31] ? 34'(dydi_reach) : 34'd0);
   assign range_bad = ($signed(highest) >= 49'sh0_8000_0000) | ($signed(lowest) < -34'sh0_8000_0000);
 
+  // Rows that the strip takes
+  // The strip takes source rows when its footprints' extent, from the least
+  // top edge to the greatest top edge plus FH, meets rows 0 to SRC_ROWS - 1:
+  // (highest >>> 12) + FH > 0 and (lowest >>> 12) < 16 * SRC_ROWS, here
+  // without the shifts. The band writer and the generator read it from the
+  // start on.
+  assign extent_above = $signed(highest) + $signed(49'({foot_height_q, 12'd0})) < 49'sd4096;
+  assign extent_below = $signed(lowest) >= $signed(34'({src_rows_q, 16'd0}));
+
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      takes_rows_q <= 1'b0;
+    end else if (check_end) begin
+      takes_rows_q <= ~extent_above & ~extent_below;
+    end
+  end
+
   assign start_code = (busy_q | mbist_running) ? CODE_BUSY : config_code_q;
   assign accept     = check_end & ~range_bad;
   assign refuse     = (start & (start_code != CODE_NONE)) | (check_end & range_bad);
@@ -504,6 +525,7 @@
   assign gain              = gain_q;
   assign dose_max          = ~dose_max_n_q;
   assign strip_start       = strip_start_q;
+  assign strip_takes_rows  = takes_rows_q;
   assign mbist_start       = mbist_start_q;
   assign busy              = busy_q;
 
--- a/model/gbr_model.py
+++ b/model/gbr_model.py
@@ -98,8 +98,7 @@
     spread = 1023 * abs(config.dydi) + config.dydj
     if (spread >> 12) + config.foot_height + 1 > 1008:
         return SPAN
-    highest = config.y0 + (config.lines - 1) * config.dydj + 1023 * max(config.dydi, 0)
-    lowest = config.y0 + 1023 * min(config.dydi, 0)
+    lowest, highest = top_range(config)
     if highest >= 2**31 or lowest < -2**31:
         return RANGE
     return ACCEPTED
@@ -139,6 +138,21 @@
             for row in range(y0 // 16, (y1 - 1) // 16 + 1)]
 
 
+def top_range(config):
+    # Least and greatest top edge of the strip's footprints, as start check 7
+    # forms them
+    highest = config.y0 + (config.lines - 1) * config.dydj + 1023 * max(config.dydi, 0)
+    lowest = config.y0 + 1023 * min(config.dydi, 0)
+    return lowest, highest
+
+
+def takes_rows(config):
+    # The strip takes source rows, beginning with its tuser beat, when the
+    # extent of its footprints meets rows 0 to SRC_ROWS - 1
+    lowest, highest = top_range(config)
+    return (highest >> 12) + config.foot_height > 0 and (lowest >> 12) < 16 * config.src_rows
+
+
 def low_mark(config, line):
     top = min(edge_y(config, 0, line), edge_y(config, PIXELS - 1, line))
     return max(0, top >> 16)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -237,6 +237,55 @@
         assert model.strip_doses(config, rows, 6) == direct_doses(config, rows, 6)
 
 
+def reads_rows(config):
+    return any(beat_pass.rows for beat in model.strip_beats(config) for beat_pass in beat.passes)
+
+
+def test_strips_that_take_no_rows():
+    # Above and below the source, each one sixteenth of a row from the edge
+    # at which the strip takes row 0 or its last row
+    for top, takes in ((-16 << 12, False), ((-16 << 12) + 0x1000, True),
+                       ((5 * 16 - 1) << 12, True), ((5 * 16) << 12, False)):
+        config = accepted(y0=top, foot_height=16, src_rows=5)
+        assert model.takes_rows(config) == takes
+        assert reads_rows(config) == takes
+
+
+def test_takes_rows_spans_the_strip():
+    # The last line and the far end of a line decide, in either direction
+    # of DYDI
+    below = accepted(y0=-(40 << 16), dydj=0x27_8000, lines=2, foot_height=32, src_rows=20)
+    assert model.takes_rows(below) and reads_rows(below)
+    assert not model.takes_rows(accepted(y0=-(40 << 16), dydj=0x27_8000, lines=1,
+                                         foot_height=32, src_rows=20))
+    rising = accepted(y0=-(16 << 16), dydi=0x400, foot_height=16, src_rows=4)
+    assert model.takes_rows(rising) and reads_rows(rising)
+    falling = accepted(y0=4 << 16, dydi=-0x400, foot_height=16, src_rows=4)
+    assert model.takes_rows(falling) and reads_rows(falling)
+
+
+def test_takes_rows_without_reading_one():
+    # Only the last pixel of line 0 reaches row 0, and no pass has its middle
+    # lane there, so the strip takes rows and reads none
+    config = accepted(y0=-(15 << 12) - 2048 - 1021 * 0x400, dydi=0x400, foot_height=16,
+                      src_rows=4)
+    assert model.takes_rows(config)
+    assert not reads_rows(config)
+
+
+def test_takes_rows_agrees_with_the_passes():
+    rng = random.Random(38)
+    for _ in range(300):
+        config = model.Config(y0=rng.randint(-300 << 12, 300 << 12), dxdi=0x10000,
+                              dydi=rng.randint(-0x400, 0x400), dydj=rng.randint(0, 4 << 16),
+                              foot_width=16, foot_height=rng.choice([1, 5, 16, 64, 256]),
+                              lines=rng.randint(1, 3), src_rows=rng.randint(1, 12))
+        if model.check_start(config) != model.ACCEPTED:
+            continue
+        if reads_rows(config):
+            assert model.takes_rows(config)
+
+
 def test_round_half_to_even_and_saturation():
     assert [model.dose(area, 0x8000) for area in (1, 3, 5, 7)] == [0, 2, 2, 4]
     assert model.dose(3, 0x8001) == 2
