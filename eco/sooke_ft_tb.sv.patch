# =============================================================================
# sooke_ft_tb.sv.patch  Valids checked from the first core reset edge
# =============================================================================

--- a/tb/sooke_ft_tb.sv
+++ b/tb/sooke_ft_tb.sv
@@ -218,6 +218,7 @@
   int                  core_high_edges;
   bit                  core_reset_seen;
   bit                  ready_risen;
+  int                  held_resets;
   int                  axi_low_edges;
   int                  axi_high_edges;
   bit                  axi_reset_seen;
@@ -560,16 +561,19 @@
     if (!core_reset_seen && core_low_edges == 0)
       return;
 
-    // Outputs while the reset or the clear holds the core. The response and
-    // learn registers sit behind clock gates, which take the reset from its
-    // second edge.
+    // Outputs held by back-pressure at the first edge of a core reset
+    if (!rst_n && core_low_edges == 0 && rsp_valid === 1'b1 && !rsp_ready
+        && lrn_valid === 1'b1 && !lrn_ready)
+      held_resets++;
+
+    // Outputs while the reset or the clear holds the core
     if (core_low_edges > 0) begin
       if (req_ready !== 1'b0)
         fail("req_ready is not 0 during the core reset");
-      if (core_low_edges > 1 && rsp_valid !== 1'b0)
-        fail("rsp_valid is not 0 from the second edge of the core reset");
-      if (core_low_edges > 1 && lrn_valid !== 1'b0)
-        fail("lrn_valid is not 0 from the second edge of the core reset");
+      if (rsp_valid !== 1'b0)
+        fail("rsp_valid is not 0 from the first edge of the core reset");
+      if (lrn_valid !== 1'b0)
+        fail("lrn_valid is not 0 from the first edge of the core reset");
     end else begin
       if (req_ready === 1'b1)
         ready_risen = 1;
@@ -1435,6 +1439,7 @@
     core_high_edges      = 0;
     core_reset_seen      = 0;
     ready_risen          = 0;
+    held_resets          = 0;
     axi_low_edges        = 0;
     axi_high_edges       = 0;
     axi_reset_seen       = 0;
