# =============================================================================
# settings.tcl  Flow settings by stage
# =============================================================================

set design            sooke_ft
set platform          $::env(FLOW_HOME)/platforms/asap7

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

# The first threshold voltage gives the flops, clock gates and clock buffers
set vt_flavors        {L R SL}
set site              asap7sc7p5t
set tap_cell          TAPCELL_ASAP7_75t_L
set tie_high          {TIEHIx1_ASAP7_75t_L H}
set tie_low           {TIELOx1_ASAP7_75t_L L}
set port_buffer       BUFx4_ASAP7_75t_L
set macro_masters     {fakeram_256x128 fakeregfile_128x64}
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc liberty_files {corner} {
  global platform vt_flavors
  set files {}
  foreach vt $vt_flavors {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

proc macro_files {extension} {
  global platform macro_masters
  set folder [dict get {lib lib/NLDM lef lef} $extension]
  return [lmap master $macro_masters { file join $platform $folder $master.$extension }]
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

set clock_period      1063.8
set abc_script        "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set utilization       0.54
set aspect_ratio      1.5
set core_margin       2.16

# Repair, the clock tree and hold buffers add about a fifth to the cell area
set growth            0.20

set macro_channel     12.0
set macro_halo        2.0
set tap_distance      25
set key_pair_centres  {0.36 0.72}
set signal_layers     {M2 M7}
set clock_layers      {M4 M7}
set layer_adjustment  0.25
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

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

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

# -----------------------------------------------------------------------------
# Placement and scan
# -----------------------------------------------------------------------------

set place_density     0.62
set max_fanout        24
set slew_margin       30
set setup_margin      0
set scan_chains       {clk 15 axi_clk 1}
set scan_chain_limit  1000
set scan_swap         {DFFHQN SDFH DFFLQN SDFL}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_buffer      BUFx12_ASAP7_75t_L
set clock_wire_layer  M5
set padding_buffer    BUFx4_ASAP7_75t_L
set crossing_skew     30

# SRAM clock pins hang this many branch levels above the deepest branch, so
# that their 50 ps input hold is met without delay cells. One level left the
# macros 15 ps short at FF, because the branch's own buffer and wire to the
# pins take about 47 ps.
set sram_clock_lift   2
set hold_margin       10

# -----------------------------------------------------------------------------
# Routing and finish
# -----------------------------------------------------------------------------

# Fill goes in after detailed routing, where decap cells can break spacing
# to the wires, so only plain fillers are used, in every threshold voltage
# because a gap takes the implant of its neighbours
set fill_cells        {FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
                       FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set empty_gds_cells   {fakeram_256x128 fakeregfile_128x64}
