# =============================================================================
# repair.tcl  Next-stepping repair margins
# =============================================================================

# Transitions are repaired to 72 ps against the 90 ps limit, and setup to
# 10 ps, because routing every net again moved setup by up to 29 ps and
# left pins up to 151 ps in run r12. Hold is repaired 2 ps beyond the 10 ps
# uncertainty, which extraction in the stage and at sign-off agree to within
# half a picosecond, so that the 1,500 cell budget is not spent on margin.
set slew_margin       20
set setup_margin      10
set hold_margin       2

# Every cell of the base keeps its place and stays in the netlist
set keep_start_cells  1
