# =============================================================================
# finish.tcl  Fill and stream settings
# =============================================================================

# Fill goes in after detailed routing, where decap cells can break spacing
# to the wires, so only plain fillers are used, in every threshold voltage
# because a gap takes the implant of its neighbours
set fill_cells        {FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
                       FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set empty_gds_cells   {fakeram_256x128 fakeregfile_128x64}
