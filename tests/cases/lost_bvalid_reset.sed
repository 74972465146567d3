# =============================================================================
# lost_bvalid_reset.sed  AXI register block without the write response reset
# =============================================================================

0,/^\( *\)s_axi_bvalid <= 1'b0;$/s//\1s_axi_bvalid <= s_axi_bvalid;/
