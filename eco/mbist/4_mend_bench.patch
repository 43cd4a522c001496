--- a/tb/gbr_tb.sv
+++ b/tb/gbr_tb.sv
@@ -12,7 +12,7 @@
 
   localparam int LANES        = 5;
   localparam int RECORD_WORDS = 24;
-  localparam int CASE_LIMIT   = 96;
+  localparam int CASE_LIMIT   = 128;
   localparam int RESET_NS     = 120;
   localparam int CFG_HALF_NS  = 10;
 
@@ -66,6 +66,7 @@
   localparam int F_CLAMPS   = 20;
   localparam int F_CLAMP0   = 21;
   localparam int F_CLAMP1   = 22;
+  localparam int F_TAKES    = 23;
 
   // --------------------------------------------------------------------------
   // Clocks, resets and the design
@@ -560,18 +561,23 @@
   task automatic finish_strip(input int index, input logic [31:0] status_extra = '0,
                               input bit settled = 0);
     logic [31:0] progress;
-    string       name = tag_text(index);
-    int          lines = int'(field(index, F_LINES));
+    string       name   = tag_text(index);
+    int          lines  = int'(field(index, F_LINES));
+    bit          takes  = field(index, F_TAKES) != 0;
+    int          needed = int'(field(index, F_NEEDED));
     int          rows;
 
+    // A strip that takes rows ends only after its row 0, one that takes none writes none
+    int          least  = takes && needed == 0 ? 1 : needed;
+    int          most   = takes ? int'(field(index, F_SRC)) : 0;
+
     wait_doses(name);
     expect_status(DONE | status_extra, {name, " finished"}, settled);
     reg_read(A_PROGRESS, progress);
     rows = int'(progress[31:16]);
-    if (int'(progress[15:0]) != lines || rows < int'(field(index, F_NEEDED))
-        || rows > int'(field(index, F_SRC)))
+    if (int'(progress[15:0]) != lines || rows < least || rows > most)
       fail($sformatf("%s: PROGRESS %08h, expected %0d lines and %0d to %0d rows",
-                     name, progress, lines, field(index, F_NEEDED), field(index, F_SRC)));
+                     name, progress, lines, least, most));
   endtask
 
   task automatic run_strip(input logic [31:0] tag, input int gap_pct,
@@ -585,6 +591,65 @@
              tag_text(index), field(index, F_BEATS), gap_pct, sink.toggles);
   endtask
 
+  // Two beats of the next strip waiting in the input buffer
+  task automatic expect_waiting(input int taken_before, input string what);
+    @(negedge clk);
+    if (source.beats_taken - taken_before != 2 || s_axis_tready !== 1'b0)
+      fail($sformatf("%s: %0d beats taken, tready %b; expected 2 and 0 at %0t",
+                     what, source.beats_taken - taken_before, s_axis_tready, $realtime));
+  endtask
+
+  // Strip that takes no rows, with the next strip's rows sent before its
+  // start or from the cycle after its start is acknowledged
+  task automatic run_without_rows(input int index, input int next, input bit early);
+    string when = early ? "before the start" : "from the start";
+    string name = {tag_text(index), " with rows ", when};
+    int    taken_before;
+
+    wait_source_idle(name);
+    configure(index);
+    taken_before = source.beats_taken;
+    if (early) begin
+      send_all_rows(next, 0);
+      repeat (50) @(negedge clk);
+      expect_waiting(taken_before, {name, ", before the start"});
+      start_strip(index);
+    end else begin
+      fork
+        start_strip(index);
+        begin
+          @(posedge cfg_ack);
+          send_all_rows(next, 0);
+          repeat (20) @(negedge clk);
+          if (sink.outstanding() == 0)
+            fail({name, ": strip ended before the next strip's rows came"});
+          expect_waiting(taken_before, {name, ", while it runs"});
+        end
+      join
+    end
+    finish_strip(index);
+    expect_waiting(taken_before, {name, ", after it finished"});
+    configure(next);
+    start_strip(next);
+    finish_strip(next);
+    $display("%-12s no rows taken, %s rows sent %s waited and were checked", tag_text(index),
+             tag_text(next), when);
+  endtask
+
+  // Strip with the next strip's rows right behind its own
+  task automatic run_with_next(input int index, input int next);
+    configure(index);
+    send_all_rows(index, 0);
+    send_all_rows(next, 0);
+    start_strip(index);
+    finish_strip(index);
+    configure(next);
+    start_strip(next);
+    finish_strip(next);
+    $display("%-12s %0d beats checked, then %s on its own rows", tag_text(index),
+             field(index, F_BEATS), tag_text(next));
+  endtask
+
   task automatic wait_source_idle(input string what);
     int count = 0;
     while (!source.idle()) begin
@@ -908,6 +973,43 @@
         fail($sformatf("STKY: first beat %0d cycles after its row, expected %0d",
                        latency, ROW_LATENCY));
     end
+
+    // Both sides of the edges at which a strip takes rows
+    begin
+      logic [31:0] tags [4] = '{"EAB0", "EAB1", "EBL0", "EBL1"};
+      foreach (tags[number]) begin
+        int index = lookup(tags[number]);
+        if (field(index, F_TAKES) != 0)
+          run_with_next(index, lookup("NEXT"));
+        else
+          run_without_rows(index, lookup("NEXT"), number == 0);
+      end
+    end
+
+    // A strip that takes rows but reads none ends only after its row 0,
+    // which comes here long after all its beats could have gone
+    begin
+      int          index = lookup("TAKE");
+      int          next  = lookup("NEXT");
+      int          delay = 4 * int'(field(index, F_BEATS));
+      logic [31:0] status;
+
+      wait_source_idle("NEXT rows");
+      configure(index);
+      start_strip(index);
+      repeat (delay) @(posedge clk);
+      reg_read(A_STATUS, status);
+      if (sink.outstanding() == 0 || (status & (BUSY | DONE)) != BUSY)
+        fail($sformatf("TAKE: STATUS %08h with %0d beats to come, %0d cycles after its start without its row 0",
+                       status, sink.outstanding(), delay));
+      send_all_rows(index, 0);
+      send_all_rows(next, 0);
+      finish_strip(index);
+      configure(next);
+      start_strip(next);
+      finish_strip(next);
+      $display("edges        TAKE held %0d cycles for its row 0, then NEXT on its own rows", delay);
+    end
     report_skid();
   endtask
 
@@ -1011,6 +1113,16 @@
     end
     $display("lines        strip without rows, then rows before the next start checked");
 
+    // Strips above and below the source take no rows, so the next strip's
+    // tuser beat waits at the input, whether it comes while they run or
+    // before their start
+    begin
+      logic [31:0] tags [2] = '{"OVER", "UNDR"};
+      foreach (tags[number])
+        for (int early = 0; early < 2; early++)
+          run_without_rows(lookup(tags[number]), lookup("NEXT"), early == 1);
+    end
+
     // Lines 32 rows apart: rows 64 and up wait for the low mark of line 1
     run_strip("LOWM", 0);
 
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -236,6 +236,40 @@
                        lines=2, src_rows=12, ceiling=PEAK_CEILING - 1))
     # The only clamping beat is the last one of the strip
     add("CLSH", config(y0=0x8000, lines=1, src_rows=2, ceiling=0x80), row_set="clash")
+
+    # Strips above and below the source, which take no rows, and the strip
+    # whose rows wait at the input while they run
+    over = config(y0=-40 * ONE, dydj=0, fw=32, fh=32, src_rows=20, gain=0x400)
+    under = config(y0=40 * ONE, dydj=0, fw=32, fh=32, src_rows=20, gain=0x400)
+    assert not model.takes_rows(over) and not model.takes_rows(under)
+    add("OVER", over)
+    add("UNDR", under)
+    add("NEXT", config(fw=32, fh=32, src_rows=4, gain=0x400))
+
+    # Either side of the edges at which a strip takes rows: (Ymax >>> 12) + FH
+    # of 0 and 1 (EAB), and Ymin >>> 12 of 16 * SRC_ROWS and one less (EBL),
+    # the two top edges of a pair one LSB apart. Pixel 1023 of line 3 is a
+    # pass of its own with the strip's greatest (EAB) or least (EBL) top edge,
+    # so the strip that takes rows reads one row there.
+    height, slope, step, lines, rows = 16, 0x400, 0x8000, 4, 3
+    for takes in (0, 1):
+        highest = ((1 - height) << 12) - 1 + takes
+        above = config(x0=-ONE, y0=highest - (lines - 1) * step - 1023 * slope, dydi=slope,
+                       dydj=step, fh=height, lines=lines, src_rows=rows)
+        lowest = (16 * rows << 12) - takes
+        below = config(x0=-ONE, y0=lowest + 1023 * slope, dydi=-slope, dydj=0, fh=height,
+                       lines=lines, src_rows=rows)
+        assert model.top_range(above)[1] == highest and model.top_range(below)[0] == lowest
+        for tag, cfg in (("EAB%d" % takes, above), ("EBL%d" % takes, below)):
+            assert model.takes_rows(cfg) == bool(takes), tag
+            assert (rows_needed(model.strip_beats(cfg)) > 0) == bool(takes), tag
+            add(tag, cfg, row_set="parity")
+
+    # Takes rows and reads none: only pixel 1023 of line 0 reaches row 0,
+    # and it is no pass's middle lane
+    late = config(x0=0x10_0000, y0=-(15 << 12) - 2048 - 1021 * 0x400, dydi=0x400, src_rows=4)
+    assert model.takes_rows(late) and rows_needed(model.strip_beats(late)) == 0
+    add("TAKE", late, row_set="parity")
     return cases
 
 
@@ -370,7 +404,7 @@
     for tag, cfg, row_set, window in accepted_cases(rng):
         assert model.check_start(cfg) == model.ACCEPTED, tag
         first_row, stored = row_file.sets[row_set]
-        stored = min(stored, cfg.src_rows)
+        stored = min(stored, cfg.src_rows) if model.takes_rows(cfg) else 0
         rows = row_file.rows[first_row:first_row + stored]
         beats = model.strip_beats(cfg)
         needed = rows_needed(beats)
@@ -409,7 +443,8 @@
             beat_words.append(bool(lanes) << 56 | model.pass_cycles(beat) << 48 | word)
         records.append([tag_value(tag), *registers(cfg), 0, first_row, stored, needed,
                         first_beat, len(beats), window_first, window_last, len(clamping),
-                        clamping[0] if clamping else NONE, clamping[-1] if clamping else NONE])
+                        clamping[0] if clamping else NONE, clamping[-1] if clamping else NONE,
+                        int(model.takes_rows(cfg))])
 
     assert peaks["RSTB"] > peaks["RSTA"]
 
