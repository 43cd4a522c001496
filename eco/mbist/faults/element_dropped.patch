deliberate test bug: March element 2 (up r1, w0) is left out of every background
--- /dev/null
+++ b/eco/mbist/3_element_dropped.patch
@@ -0,0 +1,12 @@
+deliberate test bug: March element 2 (up r1, w0) is left out of every background
+--- a/rtl/gbr_mbist.sv
++++ b/rtl/gbr_mbist.sv
+@@ -92,7 +92,7 @@
+         count_q <= count_q + 8'd1;
+       end
+       if (element_end) begin
+-        element_q <= (element_q == LAST_ELEMENT) ? 3'd0 : element_q + 3'd1;
++        element_q <= (element_q == LAST_ELEMENT) ? 3'd0 : (element_q == 3'd1) ? 3'd3 : element_q + 3'd1;
+       end
+       if (background_end) begin
+         background_q <= background_q + 3'd1;
