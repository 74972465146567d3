# =============================================================================
# fix_settings.tcl  Functional ECO cells and repair margins
# =============================================================================

# Enables that take the core reset from the pin, by their root nets
set changed_enables {pipeline_enable learn_enable}

# Cells of the change
set inverter_cell INVx2_ASAP7_75t_R
set or_cell       OR2x2_ASAP7_75t_R

# Repair only what the change breaks, against the base's limits, so that no
# start path is touched for margin
set slew_margin   0
set setup_margin  0
set hold_margin   0
