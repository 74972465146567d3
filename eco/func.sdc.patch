# =============================================================================
# func.sdc.patch  Next-stepping hold uncertainty and transition limit
# =============================================================================

--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -13,7 +13,7 @@
 create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
 
 set_clock_uncertainty -setup 30 [all_clocks]
-set_clock_uncertainty -hold   5 [all_clocks]
+set_clock_uncertainty -hold  10 [all_clocks]
 
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
   set_propagated_clock [all_clocks]
@@ -40,7 +40,7 @@
 }
 set_load  5 [all_outputs]
 set_load 10 [get_ports -filter "direction == output" lrn_*]
-set_max_transition 120 [current_design]
+set_max_transition 90 [current_design]
 
 set_timing_derate -early 0.95 -cell_delay
 set_timing_derate -late  1.05 -cell_delay
