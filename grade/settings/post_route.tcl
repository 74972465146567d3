# =============================================================================
# post_route.tcl  Post-route repair settings of the speed grade
# =============================================================================

# The routed database keeps every cell and wire but those that the repair
# changes (eco/repair_changed.tcl). New nets are timed on a Steiner-tree
# estimate and the clock nets keep their routed wires.
set keep_start_cells   1
set new_net_parasitics placement
set keep_clock_wires   1

# Routing the changed nets cost up to 9 ps of the repair's setup margin
# (run r31)
set setup_margin       14

# The port budgets' mean clock arrival is measured on the extracted wires,
# as sign-off measures it: measured without them, the repair left an input
# 2.3 ps short of hold at FF (run r34)
set constraints_on_parasitics 1
