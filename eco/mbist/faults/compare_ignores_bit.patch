deliberate test bug: the collars' compare ignores bit 17 of every word
--- /dev/null
+++ b/eco/mbist/3_compare_ignores_bit.patch
@@ -0,0 +1,12 @@
+deliberate test bug: the collars' compare ignores bit 17 of every word
+--- a/rtl/gbr_mbist_collar.sv
++++ b/rtl/gbr_mbist_collar.sv
+@@ -162,7 +162,7 @@
+   logic [1:0]       macro_fail_q;
+ 
+   assign expected = background_word(background_stage_q[1]) ^ {WIDTH{invert_stage_q[1]}};
+-  assign mismatch = {observed_b != expected, observed_a != expected};
++  assign mismatch = {((observed_b ^ expected) & ~(WIDTH'(1) << 17)) != '0, ((observed_a ^ expected) & ~(WIDTH'(1) << 17)) != '0};
+ 
+   always_ff @(posedge gclk or negedge rst_n) begin
+     if (!rst_n) begin
