# =============================================================================
# idle_power.tcl  Power of the final netlist over one window
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set design   sooke_ft
set window   $::env(POWER_WINDOW)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The kit puts timing groups on some output pins, which is harmless here
suppress_msg 1212

foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# -----------------------------------------------------------------------------
# Design, constraints and parasitics
# -----------------------------------------------------------------------------

read_verilog $::env(POWER_NETLIST)
link_design $design

# Functional mode as constrained, scan_en held low
set clock_tree_built 1
read_sdc $::env(POWER_SDC)

read_spef $::env(POWER_SPEF)

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation

set annotated   0
set unannotated -1
foreach line [split $annotation \n] {
  if {[regexp {^\s*(vcd|saif)\s+(\d+)\s*$} $line -> source count]} {
    incr annotated $count
  } elseif {[regexp {^\s*unannotated\s+(\d+)\s*$} $line -> count]} {
    set unannotated $count
  } elseif {[string trim $line] ne ""} {
    error "unparsed annotation line: $line"
  }
}
if {$unannotated < 0} {
  error "no unannotated count in the annotation report"
}
puts [format "activity %s %d of %d pins" $window $annotated [expr {$annotated + $unannotated}]]

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts -nonewline $report

if {![regexp {Power \(Watts\)} $report]} {
  error "power report is not in watts"
}
set number {([-+0-9.eE]+)}
foreach group {Macro Total} {
  if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $report -> internal switching leakage total]} {
    error "no $group row in the power report"
  }
  set power($group) $total
}
set cells [expr {$power(Total) - $power(Macro)}]
puts [format "power %s total %.6f macro %.6f cells %.6f mW" $window \
        [expr {$power(Total) * 1e3}] [expr {$power(Macro) * 1e3}] [expr {$cells * 1e3}]]
