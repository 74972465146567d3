# =============================================================================
# repair.tcl  Repair margins from placement to route
# =============================================================================

set slew_margin       30
set setup_margin      0
set hold_margin       10
