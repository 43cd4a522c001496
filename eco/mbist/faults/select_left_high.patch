deliberate test bug: the test-port select stays high after the test
--- /dev/null
+++ b/eco/mbist/3_select_left_high.patch
@@ -0,0 +1,12 @@
+deliberate test bug: the test-port select stays high after the test
+--- a/rtl/gbr_mbist.sv
++++ b/rtl/gbr_mbist.sv
+@@ -164,7 +164,7 @@
+   assign command.background = tag_q[0].background;
+   assign command.address    = tag_q[0].address;
+   assign command.select_on  = start;
+-  assign command.select_off = tail_q[2];
++  assign command.select_off = 1'b0;
+   assign command.clear      = start;
+ 
+   assign running = start | running_q;
