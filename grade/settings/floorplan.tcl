# =============================================================================
# floorplan.tcl  Floorplan settings of the speed grade
# =============================================================================

# The grade is a drop-in for the 940 MHz part, so it keeps that outline,
# 210.60 x 140.40 um, although its larger netlist would size the die one
# step up at the planned utilization
set die_step          65
