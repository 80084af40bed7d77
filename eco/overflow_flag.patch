--- a/rtl/dcr_regs.sv
+++ b/rtl/dcr_regs.sv
@@ -242,9 +242,9 @@
     end
   end
 
-  // Revision B provisions. The read strobe of STATUS and the drop pulse stay
-  // as named nets, and a kept tie cell drives STATUS bit 2, so the sticky
-  // overflow flag can be wired in later with spare cells and metal alone.
+  // Hold the list overflow until STATUS is read. The read captures the flag
+  // before it clears, and a drop in the same cycle sets it again, so the next
+  // read still reports that drop.
   (* keep *) logic status_read_strobe;
   (* keep *) logic list_drop_seen;
   (* keep *) logic status_overflow;
@@ -252,10 +252,13 @@
   assign status_read_strobe = read_strobe && (hold_addr == ADDR_STATUS);
   assign list_drop_seen = list_drop;
 
-  (* keep *) (* dont_touch = "true" *)
-  sg13g2_tielo u_overflow_tie (
-    .L_LO  (status_overflow)
-  );
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_overflow <= 1'b0;
+    end else begin
+      status_overflow <= list_drop_seen || (status_overflow && !status_read_strobe);
+    end
+  end
 
   // select the read word
   logic        list_waiting;
