deliberate test bug: DONE and CLAMPED both set two clk cycles after their events
--- /dev/null
+++ b/eco/clamped/3_status_events_late.patch
@@ -0,0 +1,33 @@
+deliberate test bug: DONE and CLAMPED both set two clk cycles after their events
+--- a/rtl/gbr_regs.sv
++++ b/rtl/gbr_regs.sv
+@@ -114,6 +114,8 @@
+   logic        framing_q;
+   logic        clamped_q;
+   logic        strip_start_q;
++  logic [1:0]  finished_late_q;
++  logic [1:0]  clamp_late_q;
+   logic [31:0] status;
+ 
+   logic        size_bad;
+@@ -347,13 +349,17 @@
+       framing_q       <= 1'b0;
+       clamped_q       <= 1'b0;
+       strip_start_q   <= 1'b0;
++      finished_late_q <= 2'b00;
++      clamp_late_q    <= 2'b00;
+     end else begin
+-      busy_q          <= accept | (busy_q & ~strip_finished);
+-      done_q          <= strip_finished | (done_q & ~clear & ~accept);
++      finished_late_q <= {finished_late_q[0], strip_finished};
++      clamp_late_q    <= {clamp_late_q[0], clamp_event};
++      busy_q          <= accept | (busy_q & ~finished_late_q[1]);
++      done_q          <= finished_late_q[1] | (done_q & ~clear & ~accept);
+       refused_q       <= refuse | (refused_q & ~clear & ~accept);
+       write_refused_q <= config_refused | (write_refused_q & ~clear);
+       framing_q       <= framing_error | (framing_q & ~clear);
+-      clamped_q       <= clamp_event | (clamped_q & ~clear);
++      clamped_q       <= clamp_late_q[1] | (clamped_q & ~clear);
+       strip_start_q   <= accept;
+       if (check_end && range_bad) begin
+         err_code_q <= CODE_RANGE;
