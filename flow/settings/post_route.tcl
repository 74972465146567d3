# =============================================================================
# post_route.tcl  Post-route repair settings
# =============================================================================

# The base may remove buffers that repair left on a path. A revision that
# keeps every cell of its start database sets this to 1.
set keep_start_cells  0

# Parasitics of the nets that the repair makes or changes: "none" times them
# without wire, "placement" with a Steiner-tree estimate
set new_net_parasitics none

# With 1 the clock nets keep their routed wires, and only signal nets are
# routed again
set keep_clock_wires  0

# Whether the stage reads the constraints again once the extracted
# parasitics are in, so that the port budgets' mean clock arrival is
# measured on the routed wires (eco/repair_changed.tcl)
set constraints_on_parasitics 0
