# =============================================================================
# post_route_3.tcl  Third post-route round of the speed grade
# =============================================================================

# Read over the post-route settings in the third round only
# (REPAIR_SETTINGS), on the transition ECO's extracted wires. A resized cell
# is freed and legalized with the new cells, as in the second round. Setup
# is repaired only below zero: with the grade's 14 ps margin, the setup
# repair took up 64 endpoints and stopped on a net whose global route
# reaches one of its three loads (RSZ-0074, match.p4_target[6]_reg/QN).
set keep_start_cells 0
set setup_margin     0
