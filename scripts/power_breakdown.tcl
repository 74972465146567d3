# =============================================================================
# power_breakdown.tcl  Power of every standard cell over one activity window
# =============================================================================

# Writes the power of each standard cell twice: with the window's activity
# (cells.json), and with the registers' data, scan and output pins held
# still, so that a register's internal power is its clock pin's alone
# (registers_clock.json). scripts/power_breakdown.py sorts them into parts.

set platform $::env(FLOW_HOME)/platforms/asap7
set design   sooke_ft
set out      $::env(STAGE_DIR)

foreach name {POWER_NETLIST POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_SCOPE STAGE_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name not set"
  }
}

# -----------------------------------------------------------------------------
# Libraries, design, constraints and parasitics, as the idle power check
# -----------------------------------------------------------------------------

suppress_msg 1212

foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_verilog $::env(POWER_NETLIST)
link_design $design
set clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# -----------------------------------------------------------------------------
# Power by cell
# -----------------------------------------------------------------------------

# Tap and filler cells have no Liberty view
set cells [get_cells -filter "ref_name !~ FILLER* && ref_name !~ TAPCELL*"]
puts "cells [llength $cells]"
report_power -instances $cells -format json -digits 9 > $out/cells.json

# The registers' clock pins alone
set registers [get_cells -filter "ref_name =~ SDFH*"]
if {![llength $registers]} {
  error "no SDFH register in the netlist"
}
set still [get_pins -of_objects $registers -filter "lib_pin_name != CLK"]
puts "registers [llength $registers] pins held still [llength $still]"
set_power_activity -pins $still -activity 0 -duty 0
report_power -instances $registers -format json -digits 9 > $out/registers_clock.json
