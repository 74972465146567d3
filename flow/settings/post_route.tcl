# =============================================================================
# post_route.tcl  Post-route repair settings
# =============================================================================

# The base may remove buffers that repair left on a path. A revision that
# keeps every cell of its start database sets this to 1.
set keep_start_cells  0
