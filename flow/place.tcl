# =============================================================================
# place.tcl  Repair, detailed placement and placement reports
# =============================================================================

source [file join [file dirname [info script]] open.tcl]
load_settings repair
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

# Transitions are repaired to about 84 ps, below the 120 ps limit. With
# 96 ps, twelve data pins came out at 121 to 136 ps once the routed wires
# were extracted, and the next stepping's limit is 90 ps. Gate cloning is off, because a cloned
# clock gate splits its branch of the tree.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement

# Legalization moves cells after the estimates that repair worked on, so a
# second round runs on fresh ones
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement -incremental
optimize_mirroring
global_connect

# Legality and supplies
check_placement -verbose
check_supplies $block

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Timing at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/worst_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# Cell count, SLVT share and utilization
set cells 0
set slvt  0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $out/place.txt w]
puts $summary [format "%-20s %10.1f ps" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-20s %10.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-20s %10.1f ps" "hold WNS"  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-20s %10d"      "cells"     $cells]
puts $summary [format "%-20s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-20s %10.1f %%" "utilization" [expr {100 * $area / $core_area}]]
close $summary

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/place.png
write_db $out/$design.odb

# Congestion estimate from a global route on the placed database, which is
# not saved
tee -file $out/congestion.txt -quiet {
  global_route -verbose -allow_congestion
}
lassign [overflow_counts $out/congestion.txt] total maximum
set summary [open $out/place.txt a]
puts $summary [format "%-20s %10d" "GRT total overflow" $total]
puts $summary [format "%-20s %10d" "GRT max overflow" $maximum]
close $summary
