# =============================================================================
# sooke_ft.sv.patch  Core reset into the clk gate enables from the pin
# =============================================================================

--- a/rtl/sooke_ft.sv
+++ b/rtl/sooke_ft.sv
@@ -82,18 +82,20 @@
   logic       indirect_valid;
 
   // Each enable holds its domain reset, so that a synchronous reset reaches
-  // registers behind a closed gate. The gates are clocked about 300 ps ahead
-  // of the registers, so the reset is registered once before it enters an
-  // enable, and the request port runs on the free clock so that req_valid
-  // needs no path into one.
+  // registers behind a closed gate from the first edge at which rst_n is low.
+  // The gates are clocked about 260 ps ahead of the registers at SS, which
+  // leaves the pin's path into the enables about 300 ps. The registered copy
+  // keeps the gates open at the first edge after the reset, as before the
+  // direct path was added. The request port runs on the free clock so that
+  // req_valid needs no path into a gate.
   logic reset_registered;
 
   always_ff @(posedge clk) begin
     reset_registered <= !rst_n;
   end
 
-  assign pipeline_enable = reset_registered | !core_ready | port_busy | board_busy | aging_valid | indirect_valid;
-  assign learn_enable    = reset_registered | learn_busy | (head_valid & head_opcode == 2'd1);
+  assign pipeline_enable = !rst_n | reset_registered | !core_ready | port_busy | board_busy | aging_valid | indirect_valid;
+  assign learn_enable    = !rst_n | reset_registered | learn_busy | (head_valid & head_opcode == 2'd1);
 
   clock_gate pipeline_gate (
     .clk         (clk),
