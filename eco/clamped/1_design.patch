diff --git a/model/gbr_model.py b/model/gbr_model.py
index f52c6d6..bb36635 100644
--- a/model/gbr_model.py
+++ b/model/gbr_model.py
@@ -2,7 +2,7 @@
 # gbr_model.py    Reference model of the gray bitmap resampler
 # -----------------------------------------------------------------------------
 
-from dataclasses import dataclass
+from dataclasses import dataclass, replace
 
 LANES = 5
 PIXELS = 1024
@@ -22,6 +22,16 @@ YSTEP = 5
 SPAN = 6
 RANGE = 7
 
+# Identification and status bits
+ID_VERSION = 0x03
+STATUS_BUSY = 1 << 0
+STATUS_DONE = 1 << 1
+STATUS_REFUSED = 1 << 2
+STATUS_CODE_SHIFT = 4
+STATUS_WRITE_REFUSED = 1 << 8
+STATUS_FRAMING = 1 << 9
+STATUS_CLAMPED = 1 << 10
+
 
 def signed32(value):
     value &= 0xFFFF_FFFF
@@ -297,6 +307,12 @@ def strip_doses(config, rows, lanes=LANES):
     return doses
 
 
+def strip_clamped(config, rows, lanes=LANES):
+    # A dose equal to the ceiling passes unchanged, so only a higher one counts
+    free = strip_doses(replace(config, dose_max=0xFF), rows, lanes)
+    return max(free, default=0) > config.dose_max
+
+
 def beat_words(doses, lanes=LANES):
     words = []
     for first in range(0, len(doses), lanes):
@@ -318,3 +334,46 @@ def pass_cycles(beat):
 def formula_cycles(beats, rows_written):
     # Excludes the pipeline constant, which the measured window leaves out
     return sum(pass_cycles(beat) for beat in beats) + 4 * rows_written
+
+
+# -----------------------------------------------------------------------------
+# Identification and status
+# -----------------------------------------------------------------------------
+
+def id_value(lanes=LANES):
+    return 0x4742 << 16 | lanes << 8 | ID_VERSION
+
+
+@dataclass
+class Status:
+    busy: bool = False
+    done: bool = False
+    refused: bool = False
+    code: int = ACCEPTED
+    write_refused: bool = False
+    framing: bool = False
+    clamped: bool = False
+
+    def cycle(self, accept=False, refuse=ACCEPTED, finish=False, refused_write=False,
+              framing_error=False, clamp=False, clear=False):
+        # Events of one clk cycle. An event in the cycle of a clear wins.
+        self.busy = accept or (self.busy and not finish)
+        self.done = finish or (self.done and not clear and not accept)
+        self.refused = bool(refuse) or (self.refused and not clear and not accept)
+        self.write_refused = refused_write or (self.write_refused and not clear)
+        self.framing = framing_error or (self.framing and not clear)
+        self.clamped = clamp or (self.clamped and not clear)
+        if refuse:
+            self.code = refuse
+        elif clear or accept:
+            self.code = ACCEPTED
+        return self.word()
+
+    def word(self):
+        return ((STATUS_BUSY if self.busy else 0)
+                | (STATUS_DONE if self.done else 0)
+                | (STATUS_REFUSED if self.refused else 0)
+                | self.code << STATUS_CODE_SHIFT
+                | (STATUS_WRITE_REFUSED if self.write_refused else 0)
+                | (STATUS_FRAMING if self.framing else 0)
+                | (STATUS_CLAMPED if self.clamped else 0))
diff --git a/rtl/gbr.sv b/rtl/gbr.sv
index 850b09a..e5672eb 100644
--- a/rtl/gbr.sv
+++ b/rtl/gbr.sv
@@ -102,6 +102,7 @@ module gbr #(
   logic [LANES-1:0]    lane_end_valid;
   logic [LANES-1:0]    lane_strip_end;
   logic                strip_finished;
+  logic                clamp_event;
   logic                stop_q;
 
   // Register port crossing
@@ -345,7 +346,8 @@ module gbr #(
     .stop_q         (stop_q),
     .m_dose_data    (m_dose_data),
     .m_dose_valid   (m_dose_valid),
-    .strip_finished (strip_finished)
+    .strip_finished (strip_finished),
+    .clamp_event    (clamp_event)
   );
 
   gbr_stall_ctrl #(
@@ -423,6 +425,7 @@ module gbr #(
     .busy              (busy),
     .strip_finished    (strip_finished),
     .framing_error     (framing_error),
+    .clamp_event       (clamp_event),
     .lines_done        (lines_done),
     .rows_written      (rows_written)
   );
diff --git a/rtl/gbr_dose_out.sv b/rtl/gbr_dose_out.sv
index 1225a1f..9038290 100644
--- a/rtl/gbr_dose_out.sv
+++ b/rtl/gbr_dose_out.sv
@@ -21,7 +21,8 @@ module gbr_dose_out #(
   output logic                 stop_q,
   output logic [8*LANES-1:0]   m_dose_data,
   output logic                 m_dose_valid,
-  output logic                 strip_finished
+  output logic                 strip_finished,
+  output logic                 clamp_event
 );
 
   // ==========================================================================
@@ -98,11 +99,13 @@ module gbr_dose_out #(
 
   // The ceiling is applied after D2, whose rounding is the longest logic
   // of the stage, so it adds no cycle.
+  logic [LANES-1:0]   over;
   logic [8*LANES-1:0] clamped;
 
   always_comb begin
     for (int k = 0; k < LANES; k++) begin
-      clamped[8*k +: 8] = (d2_doses[8*k +: 8] > dose_max) ? dose_max : d2_doses[8*k +: 8];
+      over[k]           = d2_doses[8*k +: 8] > dose_max;
+      clamped[8*k +: 8] = over[k] ? dose_max : d2_doses[8*k +: 8];
     end
   end
 
@@ -125,6 +128,9 @@ module gbr_dose_out #(
     end
   end
 
+  // Beat limited by the ceiling
+  assign clamp_event = advance & d2_valid & (|over);
+
   // Region wake-up
   assign busy = end_valid | d1_valid | d2_valid;
 
diff --git a/rtl/gbr_regs.sv b/rtl/gbr_regs.sv
index 213826c..352fbc4 100644
--- a/rtl/gbr_regs.sv
+++ b/rtl/gbr_regs.sv
@@ -32,6 +32,7 @@ module gbr_regs #(
   output logic        busy,
   input  logic        strip_finished,
   input  logic        framing_error,
+  input  logic        clamp_event,
   input  logic [15:0] lines_done,
   input  logic [15:0] rows_written
 );
@@ -56,7 +57,7 @@ module gbr_regs #(
   localparam logic [5:0] ADDR_GAIN     = 6'h0D;
   localparam logic [5:0] ADDR_DOSE_MAX = 6'h0E;
 
-  localparam logic [31:0] ID_VALUE = {16'h4742, 4'h0, 4'(LANES), 8'h02};
+  localparam logic [31:0] ID_VALUE = {16'h4742, 4'h0, 4'(LANES), 8'h03};
 
   // Refusal codes
   localparam logic [2:0] CODE_NONE  = 3'd0;
@@ -111,6 +112,7 @@ module gbr_regs #(
   logic [2:0]  err_code_q;
   logic        write_refused_q;
   logic        framing_q;
+  logic        clamped_q;
   logic        strip_start_q;
   logic [31:0] status;
 
@@ -343,6 +345,7 @@ module gbr_regs #(
       err_code_q      <= CODE_NONE;
       write_refused_q <= 1'b0;
       framing_q       <= 1'b0;
+      clamped_q       <= 1'b0;
       strip_start_q   <= 1'b0;
     end else begin
       busy_q          <= accept | (busy_q & ~strip_finished);
@@ -350,6 +353,7 @@ module gbr_regs #(
       refused_q       <= refuse | (refused_q & ~clear & ~accept);
       write_refused_q <= config_refused | (write_refused_q & ~clear);
       framing_q       <= framing_error | (framing_q & ~clear);
+      clamped_q       <= clamp_event | (clamped_q & ~clear);
       strip_start_q   <= accept;
       if (check_end && range_bad) begin
         err_code_q <= CODE_RANGE;
@@ -361,7 +365,7 @@ module gbr_regs #(
     end
   end
 
-  assign status = {22'd0, framing_q, write_refused_q, 1'b0, err_code_q, 1'b0, refused_q, done_q, busy_q};
+  assign status = {21'd0, clamped_q, framing_q, write_refused_q, 1'b0, err_code_q, 1'b0, refused_q, done_q, busy_q};
 
   // --------------------------------------------------------------------------
   // Read data
diff --git a/tests/test_model.py b/tests/test_model.py
index a818bb6..c7a9ec4 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -481,3 +481,76 @@ def test_formula_cycles():
     crossing = accepted(y0=0, lines=2, dydj=0x0001_8000)
     beats = model.strip_beats(crossing, 6)
     assert model.pass_cycles(beats[170]) == 1 + 2
+
+
+# -----------------------------------------------------------------------------
+# Identification and status
+# -----------------------------------------------------------------------------
+
+def test_id_version():
+    assert model.ID_VERSION == 0x03
+    assert model.id_value() == 0x4742_0503
+    assert model.id_value(6) == 0x4742_0603
+
+
+def test_clamped_only_by_a_dose_above_the_ceiling():
+    rows = {row: ALL_ONES for row in range(64)}
+    for gain, ceiling, expected in ((0xFE80, 0xFD, True), (0xFE80, 0xFE, False),
+                                    (0xFE80, 0xFF, False), (0xFE80, 0x00, True),
+                                    (0xFFFF, 0xFE, True), (0xFFFF, 0xFF, False)):
+        config = accepted(gain=gain, foot_width=16, foot_height=16, dose_max=ceiling)
+        assert model.strip_clamped(config, rows, 6) == expected, (gain, ceiling)
+
+    # Doses of 0 stay clear of a ceiling of 0
+    config = accepted(x0=(-2000) << 16, gain=0xFFFF, dose_max=0)
+    assert set(model.strip_doses(config, rows, 6)) == {0}
+    assert not model.strip_clamped(config, rows, 6)
+
+
+def test_clamped_at_the_peak_of_a_strip():
+    rng = random.Random(10)
+    for lanes in (6, 7):
+        config = covering_config(rng, 1)
+        rows = source_rows(rng, config.src_rows)
+        free = direct_doses(config, rows, lanes)
+        peak = max(free)
+        assert 0 < peak
+        for ceiling, expected in ((peak - 1, True), (peak, False)):
+            config.dose_max = ceiling
+            assert model.strip_clamped(config, rows, lanes) == expected
+            assert max(model.strip_doses(config, rows, lanes)) == ceiling
+
+
+def test_clamped_kept_across_starts():
+    status = model.Status()
+    assert status.word() == 0
+    status.cycle(accept=True)
+    assert status.cycle(clamp=True) == model.STATUS_BUSY | model.STATUS_CLAMPED
+    assert status.cycle(finish=True) == model.STATUS_DONE | model.STATUS_CLAMPED
+
+    # An accepted start clears DONE alone, a refused one adds its code
+    assert status.cycle(accept=True) == model.STATUS_BUSY | model.STATUS_CLAMPED
+    refused = model.STATUS_REFUSED | model.BUSY << model.STATUS_CODE_SHIFT
+    assert status.cycle(refuse=model.BUSY) == model.STATUS_BUSY | refused | model.STATUS_CLAMPED
+    assert status.cycle(finish=True) == model.STATUS_DONE | refused | model.STATUS_CLAMPED
+    refused = model.STATUS_REFUSED | model.SIZE << model.STATUS_CODE_SHIFT
+    assert status.cycle(refuse=model.SIZE) == model.STATUS_DONE | refused | model.STATUS_CLAMPED
+    assert status.word() >> 11 == 0
+
+
+def test_clamped_cleared_by_clear():
+    status = model.Status(done=True, write_refused=True, framing=True, clamped=True)
+    assert status.cycle(clear=True) == 0
+    assert status.cycle() == 0
+
+    # A clear and a start while busy clear the flag and refuse the start
+    status = model.Status(busy=True, clamped=True)
+    assert status.cycle(clear=True, refuse=model.BUSY) == (
+        model.STATUS_BUSY | model.STATUS_REFUSED | model.BUSY << model.STATUS_CODE_SHIFT)
+
+
+def test_clamp_in_the_cycle_of_a_clear_wins():
+    for before in (False, True):
+        status = model.Status(clamped=before)
+        assert status.cycle(clear=True, clamp=True) == model.STATUS_CLAMPED
+        assert status.cycle(clear=True) == 0
