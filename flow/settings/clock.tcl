# =============================================================================
# clock.tcl  Clock tree settings
# =============================================================================

set clock_buffer      BUFx12_ASAP7_75t_L

# The tree builder's buffers, and its leaf clusters. With BUFx12 alone and
# the stock clustering it chose clusters of about 11 registers, one BUFx12
# each, and added 637 dummy loads: the tree took 9.3 of the 29.5 mW of
# standard-cell power in the workload (run r17). Clusters of up to 24
# registers, the smaller buffers allowed along the branches and no dummy
# loads take it to about 5 mW. A BUFx4 on clusters 60 um wide left 33
# registers over the 60 ps clock transition limit at TT after routing (83 ps
# at worst, run r18); a BUFx6f on clusters at most 40 um wide is estimated at
# 40 ps at worst for 0.2 mW more.
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_tree_options {-sink_clustering_buffer BUFx6f_ASAP7_75t_L -sink_clustering_size 24
                        -sink_clustering_max_diameter 40 -dont_use_dummy_load}
set clock_wire_layer  M5
set padding_buffer    BUFx4_ASAP7_75t_L
set crossing_skew     30

# SRAM clock pins hang this many branch levels above the deepest branch, so
# that their 50 ps input hold is met without delay cells. One level left the
# macros 15 ps short at FF, because the branch's own buffer and wire to the
# pins take about 47 ps.
set sram_clock_lift   2

# The last buffer of a chain drives the rest of the way to the macro's two
# clock pins (50 fF). With 40 um segments that wire left 93 to 119 ps at the
# pins at SS, so the segments are 20 um.
set sram_clock_segment 20
