# =============================================================================
# clock.tcl  Clock tree settings of the speed grade
# =============================================================================

# Designed trees (grade/clock_tree.tcl): root, centre, branch, padding,
# gate, gate buffer, middle and leaf. A region holds up to 4 middle buffers
# of 10 leaves of 24 registers, and a scattered region that would need more,
# or whose middle buffers lie more than 80 um apart, is halved. The gate is
# the ICGx1 of the 940 MHz part, which drives only its gate buffer. BUFx8 leaves left standard-cell power 0.2 mW
# over its goal (run r30), so the leaves are the 940 MHz part's BUFx6f.
set tree_root_buffer    BUFx24_ASAP7_75t_L
set tree_root_fraction  0.75
set tree_centre_buffer  BUFx24_ASAP7_75t_L
set tree_centre_count   4
set tree_centre_fraction 0.333
set tree_branch_buffer  BUFx16f_ASAP7_75t_L
set tree_branch_fanout  3
set tree_branch_span    60.0
set tree_branch_fraction 0.5
set tree_gate_cell      ICGx1_ASAP7_75t_L
set tree_gate_buffer    BUFx24_ASAP7_75t_L
# A free region's buffer in the place of a gate: a BUFx24 there left the
# free regions 40 to 70 ps ahead of the gated ones on the estimate, each
# with two padding buffers
set tree_free_buffer    BUFx12_ASAP7_75t_L
set tree_middle_buffer  BUFx16f_ASAP7_75t_L
set tree_leaf_buffer    BUFx6f_ASAP7_75t_L
set tree_leaf_size      24
set tree_leaf_span      40.0
set tree_middle_fanout  10
set tree_middle_span    50.0
set tree_region_middles 4
set tree_region_span    80.0

# SRAM chains start at the nearest middle buffer. A BUFx12 at the end of a
# chain gave a counter bank's two clock pins 100 ps (run r31).
set sram_clock_buffer   BUFx16f_ASAP7_75t_L

# A region clocked ahead of the latest of its clock gets one padding buffer
# for each step of this delay, at most two
set tree_padding_buffer BUFx12_ASAP7_75t_L
set tree_padding_delay  25.0
set tree_padding_limit  2
