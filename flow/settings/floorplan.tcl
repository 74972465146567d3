# =============================================================================
# floorplan.tcl  Floorplan, macro and pin settings
# =============================================================================

set utilization       0.54
set aspect_ratio      1.5
set core_margin       2.16

# Repair, the clock tree and hold buffers add about a fifth to the cell area
set growth            0.20

set macro_channel     12.0
set macro_halo        2.0
set tap_distance      25
set key_pair_centres  {0.36 0.72}
set pin_layers        {M4 M5}
set pin_depth         0.5

#                     edge   from   to     ports in order
set pin_groups {
                      west   0.05   0.95   {req_valid req_ready req_opcode* req_length* req_timestamp* req_key*}
                      east   0.10   0.90   {rsp_valid rsp_ready rsp_hit rsp_learned rsp_handle* rsp_packets*
                                            rsp_timestamp* rsp_length*}
                      north  0.03   0.46   {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}
                      north  0.47   0.53   {axi_rst_n axi_clk clk rst_n}
                      north  0.54   0.97   {lrn_valid lrn_ready lrn_status* lrn_handle* lrn_sequence* lrn_key*}
                      south  0.05   0.95   {scan_in[15] scan_out[15] scan_en scan_*}
}
