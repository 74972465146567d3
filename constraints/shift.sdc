# =============================================================================
# shift.sdc  Scan shift mode constraints (ps, fF)
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The tester runs both clocks at 200 MHz in phase
create_clock -name clk -period 5000 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   5 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan enable is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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

# AXI4-Lite, its reset and chain 15
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
                            s_axi_arvalid s_axi_araddr* s_axi_rready axi_rst_n scan_in[15]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
                            s_axi_rdata* s_axi_rresp* scan_out[15]}]
set_input_delay  {*}$axi -max 2000 $axi_inputs
set_input_delay  {*}$axi -min    0 $axi_inputs
set_output_delay {*}$axi -max 2000 $axi_outputs
set_output_delay {*}$axi -min    0 $axi_outputs

# Every other port on clk
set core_inputs  {req_* rsp_ready lrn_ready rst_n scan_en}
set core_outputs {req_ready rsp_* lrn_*}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs  "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max 2000 [get_ports -filter "direction == input"  $core_inputs]
set_input_delay  {*}$core -min    0 [get_ports -filter "direction == input"  $core_inputs]
set_output_delay {*}$core -max 2000 [get_ports -filter "direction == output" $core_outputs]
set_output_delay {*}$core -min    0 [get_ports -filter "direction == output" $core_outputs]
