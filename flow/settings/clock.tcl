# =============================================================================
# clock.tcl  Clock tree settings
# =============================================================================

set clock_buffer      BUFx12_ASAP7_75t_L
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
