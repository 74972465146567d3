# =============================================================================
# repair.tcl  Repair margins of the speed grade
# =============================================================================

# Transitions are repaired to about 76 ps against the 90 ps limit, the
# margin that left the base 36 ps under its limit after routing. Hold is
# repaired 4 ps beyond the 10 ps uncertainty. Setup is repaired 8 ps beyond
# zero, since the routed database came out 11 ps short of its estimate (run
# r29).
set slew_margin       15
set setup_margin      8
set hold_margin       4
