# =============================================================================
# pdn.tcl  Power grid settings
# =============================================================================

# At a 21.6 um pitch on M7 to M9 the strip above the counter banks, beyond
# the last M8 row, dropped 3.5%, against 0.7% in most of the core, so the
# upper mesh runs at half that pitch
#                     layer  width  spacing  pitch  offset
set grid_straps {
                      M5     0.120  0.072     5.40   0.300
                      M6     0.288  0.096     5.40   0.513
                      M7     0.544  0.160    10.80   2.700
                      M8     1.600  0.400    10.80   5.400
                      M9     1.600  0.400    10.80   5.400
}
set supply_pin_layers {M8 M9}
