# =============================================================================
# finish.tcl  Fill, final reports, GDS, netlist and picture
# =============================================================================

set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
load_settings finish
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $block

# -----------------------------------------------------------------------------
# Database, DEF and netlist
# -----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db      $out/$design.odb
write_def     $out/$design.def
write_verilog $out/$design.v
write_sdc -no_timestamp $out/$design.sdc

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# KLayout reads the LEF paths of its technology file from the DEF's folder,
# and drops every via without an error when they do not resolve, so the
# file is written beside the DEF with paths relative to it
set lefs [concat [list $platform/lef/asap7_tech_1x_201209.lef] \
            [lmap vt $vt_flavors { file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef }] \
            [macro_files lef]]
set file [open $platform/KLayout/asap7.lyt]
set technology [read $file]
close $file
set entries [join [lmap lef $lefs {
    format "<lef-files>%s</lef-files>" [exec realpath --relative-to=$out $lef]
  }] ""]
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
set file [open $out/klayout.lyt w]
puts -nonewline $file $technology
close $file

# The fakeram and fakeregfile abstracts have no layout, so their cells stay
# empty in the stream
set cell_layouts [lmap vt $vt_flavors { file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) "^([join $empty_gds_cells |])$"
exec klayout -zz -rd design_name=$design -rd in_def=$out/$design.def -rd in_files=[join $cell_layouts] \
  -rd seal_file= -rd layer_map= -rd tech_file=$out/klayout.lyt -rd out_file=$out/$design.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py > $out/gds.log 2>@1

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit has one extraction rule set, read at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
foreach corner $corners {
  read_spef -corner $corner $out/$design.spef
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/worst_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 1 > $out/hold_paths_$corner.txt
}
report_clock_skew -setup -digits 1 >  $out/clock_skew.txt
report_clock_skew -hold  -digits 1 >> $out/clock_skew.txt
report_clock_latency -digits 1 > $out/clock_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_design_area > $out/area.txt

# Slack by corner, cells and area
set summary [open $out/finish.txt w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts $summary [format "%-20s %10.1f ps" "$check WNS $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    puts $summary [format "%-20s %10.1f ps" "$check TNS $corner" \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
set cells 0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $summary [format "%-20s %10d" "cells" $cells]
puts $summary [format "%-20s %10.1f um2" "cell area" $area]
close $summary

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/$design.png
