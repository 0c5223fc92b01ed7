--- a/rtl/cmu_reg_crossing.sv
+++ b/rtl/cmu_reg_crossing.sv
@@ -111,7 +111,10 @@
 
   // CORE SIDE HANDSHAKE
   // An access that was running when the ring side reset completes without an
-  // acknowledge, so its response is never delivered to a later request.
+  // acknowledge, so its response is never delivered to a later request. The orphan
+  // flag lives only as long as that access: its response, or no access running,
+  // clears it, so a flag set while the ring side is in reset can't take the
+  // acknowledge of the next access.
   assign core_take = core_req & core_armed & ~core_busy & ~core_ack;
 
   always_ff @(posedge clk_core) begin
@@ -133,10 +136,10 @@
       end else if (core_rsp_valid) begin
         core_busy <= 1'b0;
       end
-      if (core_busy && !core_ring_up) begin
-        core_orphan <= 1'b1;
-      end else if (core_rsp_valid) begin
+      if (core_rsp_valid || !core_busy) begin
         core_orphan <= 1'b0;
+      end else if (!core_ring_up) begin
+        core_orphan <= 1'b1;
       end
       if (core_rsp_valid && core_busy && !core_orphan && core_ring_up) begin
         core_ack <= 1'b1;
