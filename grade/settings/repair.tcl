# =============================================================================
# repair.tcl  Repair margins of the speed grade
# =============================================================================

# Transitions are repaired to about 84 ps against the 90 ps limit, the
# base's own target. With 76 ps (runs r29 to r34) the final database kept
# 8,568 buffers of the placement repair, against the changed base's 6,387,
# drawing 6.05 mW of the workload's standard-cell power against 4.57 mW at
# 940 MHz (r34), and the placement stage with 84 ps had 632 cells fewer. Routing takes a few data pins
# past the limit, which the post-route repair mends on the extracted
# wires (13 pins up to 102.7 ps in run r34, none left after it). Hold is
# repaired 4 ps beyond the 10 ps uncertainty. Setup is repaired 8 ps beyond
# zero, since the routed database came out 11 ps short of its estimate (run
# r29).
set slew_margin       7
set setup_margin      8
set hold_margin       4
