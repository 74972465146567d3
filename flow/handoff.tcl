# =============================================================================
# handoff.tcl  Abstract and timing views for integration
# =============================================================================

set clock_tree_built 1
set timing_view      1
source [file join [file dirname [info script]] open.tcl]

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output and hides hold at the top
if {[llength $corners] != 1} {
  error "write one timing view a session, not for corners $corners"
}
set corner [lindex $corners 0]
read_spef -corner $corner $::env(SPEF_FILE)
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
