# =============================================================================
# place.tcl  Placement and scan settings
# =============================================================================

set place_density     0.62
set scan_chains       {clk 15 axi_clk 1}
set scan_chain_limit  1000
set scan_swap         {DFFHQN SDFH DFFLQN SDFL}
