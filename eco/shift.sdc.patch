# =============================================================================
# shift.sdc.patch  Next-stepping hold uncertainty and transition limit
# =============================================================================

--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -11,7 +11,7 @@
 create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]
 
 set_clock_uncertainty -setup 30 [all_clocks]
-set_clock_uncertainty -hold   5 [all_clocks]
+set_clock_uncertainty -hold  10 [all_clocks]
 
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
   set_propagated_clock [all_clocks]
@@ -31,7 +31,7 @@
 set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
 set_load  5 [all_outputs]
 set_load 10 [get_ports -filter "direction == output" lrn_*]
-set_max_transition 120 [current_design]
+set_max_transition 90 [current_design]
 
 set_timing_derate -early 0.95 -cell_delay
 set_timing_derate -late  1.05 -cell_delay
