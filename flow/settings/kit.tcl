# =============================================================================
# kit.tcl  Kit, libraries and routing layers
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
# Design rules
# -----------------------------------------------------------------------------

set signal_layers     {M2 M7}
set clock_layers      {M4 M7}
set layer_adjustment  0.25
set max_fanout        24
