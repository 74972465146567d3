# =============================================================================
# route.tcl  Global route, repair on its parasitics, detailed route
# =============================================================================

set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
load_settings repair
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

pin_access
tee -file $out/global_route.txt -quiet {
  global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
}

# Overflow left by the global router stops the stage before the long
# detailed route
lassign [overflow_counts $out/global_route.txt] total maximum
set summary [open $out/route.txt w]
puts $summary [format "%-20s %10d" "GRT total overflow" $total]
puts $summary [format "%-20s %10d" "GRT max overflow" $maximum]
close $summary
if {$total > 0} {
  write_db $out/global_route_failed.odb
  error "global route leaves $total overflow (at most $maximum on one edge), see $out/congestion.rpt"
}
write_guides $out/route.guide

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing repair keeps the buffers that it finds. On the tree of run r18 its
# first move took out a buffer and stopped the incremental global route with
# GRT-0228 (an edge's usage below zero), also when the design repair's
# buffers were routed first in a session of their own.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
set summary [open $out/route.txt a]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts $summary [format "%-20s %10.1f ps" "GRT $check WNS $corner" \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    puts $summary [format "%-20s %10.1f ps" "GRT $check TNS $corner" \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
close $summary

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -drc_report_iter_step 5 -verbose 1

set summary [open $out/route.txt a]
puts $summary [format "%-20s %10d" "DRC markers" [detailed_route_num_drvs]]
close $summary

write_db $out/$design.odb
