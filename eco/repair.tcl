# =============================================================================
# repair.tcl  Next-stepping repair margins
# =============================================================================

# Transitions are repaired to 81 ps against the 90 ps limit. Routing every
# signal net again moves some pins by up to 12 ps; those left over the limit
# are mended after routing by threshold swaps (eco/swap.tcl, run r15). Hold is
# repaired 2 ps beyond the 10 ps uncertainty, which extraction in the stage
# and at sign-off agree to within half a picosecond, so that the 1,500 cell
# budget is not spent on margin.
set slew_margin       10
set setup_margin      0
set hold_margin       2

# Every cell of the base keeps its place and stays in the netlist
set keep_start_cells  1

# The nets that the repair makes are timed on a Steiner-tree estimate, and
# the clock nets keep their routed wires, so that the frozen tree keeps its
# delays
set new_net_parasitics placement
set keep_clock_wires   1

# Setup margin of the threshold swaps on the routed database (eco/swap.tcl),
# whose wires do not change, so that the stage's figure and sign-off's agree
set swap_setup_margin  2
