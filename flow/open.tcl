# =============================================================================
# open.tcl  Libraries, design and constraints for an OpenROAD stage
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
load_settings kit
set out $::env(STAGE_DIR)
set_thread_count $::env(NUM_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The kit's Liberty puts timing groups on some output pins, and its FF views
# have a few arcs that the SS views lack, which is harmless. The macros'
# single view is read once a corner.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# Cells before macros, so that the session works in ps and fF
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [liberty_files $corner] [macro_files lib]] {
    read_liberty -corner $corner $lib
  }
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

# Any object that the SDC names and the design lacks stops the stage. Sign-off
# holds scan_en by mode. The flow leaves it free, so that its tree is repaired
# and the shift paths get hold repair with the functional ones, and drops its
# setup paths, which no mode times. The fanout limit makes repair build trees
# rather than chains on scan_en and the other wide nets. Once clocks are
# propagated, axi_clk on its own port has no path from clk (STA-1062): its
# source latency is then zero, which is right, since the clock generator
# aligns the two rising edges.
proc read_constraints {} {
  global max_fanout
  sta::redirect_string_begin
  set failed [catch { read_sdc $::env(SDC_FILE) } reason]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  regsub -all {[^\n]*STA-1062\] generated clock axi_clk [^\n]*\n?} $messages {} messages
  if {$failed || [regexp {STA-\d+} $messages]} {
    error "$::env(SDC_FILE) does not read cleanly: $reason"
  }
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_max_fanout $max_fanout [current_design]
}

read_constraints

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

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------

# Total overflow and maximum overflow of any one edge, from the per-layer rows
# of the router's final congestion report
proc overflow_counts {log} {
  set file [open $log]
  set text [read $file]
  close $file
  set final [string first "Final congestion report" $text]
  if {$final < 0} {
    error "$log holds no final congestion report"
  }
  set total   0
  set maximum 0
  set layers  0
  foreach line [split [string range $text $final end] \n] {
    if {[regexp {^M\d+\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical overflow]} {
      set total   [expr {$total + $overflow}]
      set maximum [expr {max($maximum, $horizontal, $vertical)}]
      incr layers
    }
  }
  if {!$layers} {
    error "$log has no layer rows in its congestion report"
  }
  return [list $total $maximum]
}

