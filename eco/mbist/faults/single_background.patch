deliberate test bug: the test runs background 0 alone, so coupling faults escape
--- /dev/null
+++ b/eco/mbist/3_single_background.patch
@@ -0,0 +1,12 @@
+deliberate test bug: the test runs background 0 alone, so coupling faults escape
+--- a/rtl/gbr_mbist.sv
++++ b/rtl/gbr_mbist.sv
+@@ -22,7 +22,7 @@
+ );
+ 
+   localparam logic [2:0] LAST_ELEMENT    = 3'd5;
+-  localparam logic [2:0] LAST_BACKGROUND = 3'd6;
++  localparam logic [2:0] LAST_BACKGROUND = 3'd0;
+   localparam logic [7:0] LAST_ADDRESS    = 8'hFF;
+ 
+   // Address, element and background of one operation
