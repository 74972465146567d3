# =============================================================================
# clock.tcl  Clock tree settings of the speed grade
# =============================================================================

# Designed trees (grade/clock_tree.tcl): root, gate level, branch, middle and
# leaf buffers, five cells from the port to a register
set tree_root_buffer   BUFx24_ASAP7_75t_L
set tree_root_offset   3.0
set tree_gate_buffer   BUFx16f_ASAP7_75t_L
set tree_branch_buffer BUFx24_ASAP7_75t_L
set tree_middle_buffer BUFx16f_ASAP7_75t_L
set tree_leaf_buffer   BUFx6f_ASAP7_75t_L
set tree_leaf_size     24
set tree_fanout        12

# SRAM chains start at their gate
set sram_clock_buffer  BUFx12_ASAP7_75t_L
