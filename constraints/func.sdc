# =============================================================================
# func.sdc  Functional mode constraints (ps, fF)
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk -period 1063.8 [get_ports clk]

# axi_clk arrives from the pipe's clock generator as clk divided by two with
# rising edges aligned, so every crossing is timed as a one-cycle path of clk
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   5 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan enable is held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Environment
# -----------------------------------------------------------------------------

# A timing model would count the clock ports' driver into every arc, so the
# hand-off views are written with ideal clock ports
if {[info exists ::timing_view] && $::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_input_transition 0 [get_ports {clk axi_clk}]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load  5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" lrn_*]
set_max_transition 120 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have only a typical view, so their derate is doubled
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi  [at_mean_arrival axi_clk]

# Request
set_input_delay  {*}$core -max 425 [get_ports -filter "direction == input" req_*]
set_input_delay  {*}$core -min   0 [get_ports -filter "direction == input" req_*]
set_output_delay {*}$core -max 480 [get_ports req_ready]
set_output_delay {*}$core -min   0 [get_ports req_ready]

# Response
set_input_delay  {*}$core -max 425 [get_ports rsp_ready]
set_input_delay  {*}$core -min   0 [get_ports rsp_ready]
set_output_delay {*}$core -max 480 [get_ports -filter "direction == output" rsp_*]
set_output_delay {*}$core -min   0 [get_ports -filter "direction == output" rsp_*]

# Learn stream
set_input_delay  {*}$core -max 585 [get_ports lrn_ready]
set_input_delay  {*}$core -min   0 [get_ports lrn_ready]
set_output_delay {*}$core -max 585 [get_ports -filter "direction == output" lrn_*]
set_output_delay {*}$core -min   0 [get_ports -filter "direction == output" lrn_*]

# AXI4-Lite
set_input_delay  {*}$axi -max 1064 [get_ports -filter "direction == input" s_axi_*]
set_input_delay  {*}$axi -min    0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi -max 1064 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi -min    0 [get_ports -filter "direction == output" s_axi_*]

# Resets
set_input_delay  {*}$core -max 425 [get_ports rst_n]
set_input_delay  {*}$core -min   0 [get_ports rst_n]
set_input_delay  {*}$axi  -max 425 [get_ports axi_rst_n]
set_input_delay  {*}$axi  -min   0 [get_ports axi_rst_n]

# Scan, chain 15 on axi_clk and the others on clk
set core_scan_inputs  {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max 425 [get_ports $core_scan_inputs]
set_input_delay  {*}$core -min   0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 480 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min   0 [get_ports $core_scan_outputs]
set_input_delay  {*}$axi  -max 425 [get_ports {scan_in[15]}]
set_input_delay  {*}$axi  -min   0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi  -max 480 [get_ports {scan_out[15]}]
set_output_delay {*}$axi  -min   0 [get_ports {scan_out[15]}]
