# =============================================================================
# repair.tcl  Next-stepping repair margins
# =============================================================================

# Transitions are repaired to 81 ps against the 90 ps limit. Hold is
# repaired 2 ps beyond the 10 ps uncertainty, which extraction in the stage
# and at sign-off agree to within half a picosecond, so that the 1,500 cell
# budget is not spent on margin.
set slew_margin       10
set setup_margin      0
set hold_margin       2

# Every cell of the base keeps its place and stays in the netlist
set keep_start_cells  1
