--- a/rtl/dcr_hist_bank.sv
+++ b/rtl/dcr_hist_bank.sv
@@ -155,17 +155,10 @@
 
   assign strong_pair_at_increment = s2_strong;
 
-  // Tie the operand to 1 with kept cells. Revision B rewires it to the strong-pair net and its inverse
-  // in metal, and the kept module stops synthesis from folding it into the bypass logic.
-  (* keep *) (* dont_touch = "true" *)
-  sg13g2_tiehi u_operand_one (
-    .L_HI (increment_operand[0])
-  );
-
-  (* keep *) (* dont_touch = "true" *)
-  sg13g2_tielo u_operand_zero (
-    .L_LO (increment_operand[1])
-  );
+  // Add 2 for a vote of two strong dots and 1 for any other. The operand net and the increment module
+  // stay kept, as in the layout, where spare cells drive the operand.
+  assign increment_operand[1] = strong_pair_at_increment;
+  assign increment_operand[0] = ~strong_pair_at_increment;
 
   assign half_count = s2_select[0] ? base[31:16] : base[15:0];
 
