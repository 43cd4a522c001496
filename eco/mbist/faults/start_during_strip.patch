deliberate test bug: a memory test start is accepted while a strip runs
--- /dev/null
+++ b/eco/mbist/3_start_during_strip.patch
@@ -0,0 +1,12 @@
+deliberate test bug: a memory test start is accepted while a strip runs
+--- a/rtl/gbr_regs.sv
++++ b/rtl/gbr_regs.sv
+@@ -400,7 +400,7 @@
+   // written, so that no functional access meets a change of the test-port
+   // select.
+   assign mbist_request = access_write & (hold_address == ADDR_MBIST_CTRL) & hold_wdata[0];
+-  assign mbist_accept  = mbist_request & ~busy_q & ~write_load & ~hold & ~mbist_running;
++  assign mbist_accept  = mbist_request & ~write_load & ~hold & ~mbist_running;
+   assign mbist_refuse  = mbist_request & ~mbist_accept;
+ 
+   always_ff @(posedge gclk or negedge rst_n) begin
