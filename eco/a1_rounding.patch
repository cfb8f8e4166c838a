--- a/rtl/wgu_accum_adder.sv
+++ b/rtl/wgu_accum_adder.sv
@@ -252,10 +252,8 @@
   assign result_lsb      = normalized_3[LSB_POSITION];
   assign round_or_sticky = round | sticky;
 
-  // Ties round away from zero, so the guard bit alone decides the increment.
-  // Both rounded results are ready before the select, which leaves slack for
-  // a wider rounding term.
-  assign round_up = round_up_3;
+  // Ties round to the even result
+  assign round_up = round_up_3 & (round_or_sticky | result_lsb);
 
   // Truncated and incremented candidates
   logic [23:0]        significand;
