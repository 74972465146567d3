# =============================================================================
# post_route_2.tcl  Second post-route round of the speed grade
# =============================================================================

# Read over the post-route settings in the second round only
# (REPAIR_SETTINGS). The first round keeps every start cell in place and
# takes back each resize that overlaps a locked neighbour; in run r37 the
# second round did the same, and three take-backs left the same six data
# pins over the 90 ps limit. Here a resized cell is freed and legalized
# with the new cells, while every other cell stays locked.
set keep_start_cells 0
