# =============================================================================
# open.tcl  Libraries, design and constraints for an OpenROAD stage
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set out $::env(STAGE_DIR)
set_thread_count $::env(NUM_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The kit's Liberty puts timing groups on some output pins, which is harmless
suppress_message STA 1212

# Cells before macros, so that the session works in ps and fF
foreach lib [concat [liberty_files SS] [macro_files lib]] {
  read_liberty $lib
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [macro_files lef] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $design
}

# The kit gives M8 and M9 no resistance, which stops the drop analysis
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Any object that the SDC names and the design lacks stops the stage
sta::redirect_string_begin
set failed [catch { read_sdc $::env(SDC_FILE) } reason]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed || [regexp {STA-\d+} $messages]} {
  error "$::env(SDC_FILE) does not read cleanly: $reason"
}

# Sign-off holds scan_en by mode. The flow leaves it free, so that its tree is
# repaired and the shift paths get hold repair with the functional ones, and
# drops its setup paths, which no mode times. The fanout limit makes repair
# build trees rather than chains on scan_en and the other wide nets.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_max_fanout $max_fanout [current_design]

# -----------------------------------------------------------------------------
# Supply check
# -----------------------------------------------------------------------------

# Every supply pin on a net; with the grid check, every shape reaches the grid,
# which holds only once cells stand on rows
proc check_supplies {block {grid 1}} {
  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $floating]} {
    error "[llength $floating] supply pins are on no net, first [lrange $floating 0 9]"
  }
  if {$grid} {
    check_power_grid -net VDD
    check_power_grid -net VSS
  }
}
