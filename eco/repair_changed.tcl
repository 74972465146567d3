# =============================================================================
# repair_changed.tcl  Post-route repair routing only the changed nets
# =============================================================================

# The base's post-route stage, with its route step limited to the nets
# whose pins changed and those that the router could not reach with their
# wires kept (eco/route_changed.tcl)
set clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
load_settings repair post_route
source [file join [file dirname [info script]] route_changed.tcl]

# A revision's own margins, read over the base's
if {[info exists ::env(REPAIR_SETTINGS)]} {
  source $::env(REPAIR_SETTINGS)
}
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# The parasitics come from the session that wrote the database, after it
# was written, because the extractor drops the router's patches from the
# database in memory
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_FILE)
}

# Port budgets follow the mean clock arrival at the registers, which the
# constraints measure when they are read, and the stage read them before
# the parasitics. A variant may read them again on the extracted wires, as
# sign-off measures them: the speed grade's repair left an input 2.3 ps
# short of hold at FF otherwise (run r34), where its reference register
# was one chosen without wires.
if {$constraints_on_parasitics} {
  read_constraints
}

# Without a source of estimates, each net that the repair makes or changes
# is timed without wire (EST-0027), and its buffers are sized for their pin
# load alone. With the placement source it gets a Steiner-tree estimate,
# while every other net keeps its extracted parasitics.
if {$new_net_parasitics ne "none"} {
  est::set_parasitics_src $new_net_parasitics
}

proc timing_summary {file label} {
  global corners
  set summary [open $file a]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts $summary [format "%-28s %10.1f ps" "$label $check WNS $corner" \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      puts $summary [format "%-28s %10.1f ps" "$label $check TNS $corner" \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  puts $summary [format "%-28s %10d" "$label slew violations" [sta::max_slew_violation_count]]
  puts $summary [format "%-28s %10d" "$label cap violations" [sta::max_capacitance_violation_count]]
  close $summary
}

file delete -force $out/post_route.txt
timing_summary $out/post_route.txt before
report_check_types -max_slew -max_capacitance -violators > $out/electrical_before.txt

# -----------------------------------------------------------------------------
# Cells and nets before repair
# -----------------------------------------------------------------------------

# Fill from a finished database goes first, so that the repair finds room
remove_fillers

# Every placed cell is locked, so that legalization moves only what the
# repair adds or resizes. Each net's pin list is kept to find the nets whose
# wires no longer fit their pins.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

global_route -start_incremental -allow_congestion

repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set removal [expr {$keep_start_cells ? "-skip_buffer_removal" : ""}]
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning {*}$removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# A resized cell keeps its place and its lock. In the base it is freed to
# be legalized with the new cells. A revision that keeps every start cell in
# place takes back instead each resize that overlaps a locked neighbour.
# Repair may have removed buffers, so the locked cells are listed again.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    lappend locked $inst
  }
}
set rows [dict create]
foreach inst $locked {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

proc overlaps_row {inst rows} {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    return 0
  }
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry low high other
    if {$other ne $inst && $low < [$box xMax] && $high > [$box xMin]} {
      return 1
    }
  }
  return 0
}

set added    {}
set resized  {}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    if {$keep_start_cells && [overlaps_row $inst $rows]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
      incr restored
      continue
    }
    lappend resized $inst
    if {!$keep_start_cells} {
      $inst setPlacementStatus PLACED
    }
  }
}

set places [dict create]
foreach inst $locked {
  dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
set moved 0
foreach inst $locked {
  if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
    incr moved
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Timing of the repaired netlist, on extracted and estimated parasitics
timing_summary $out/post_route.txt repaired

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

set touched [dict create]
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}

set split [split_on_worker_edges $block $touched]
set rerouted 0
foreach net [concat [dict values $touched] $split] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
global_connect

set summary [open $out/post_route.txt a]
puts $summary [format "%-28s %10d" "cells added" [llength $added]]
puts $summary [format "%-28s %10d" "cells resized" [llength $resized]]
puts $summary [format "%-28s %10d" "resizes taken back" $restored]
puts $summary [format "%-28s %10d" "start cells moved" $moved]
puts $summary [format "%-28s %10d" "nets with changed pins" [dict size $touched]]
puts $summary [format "%-28s %10d" "nets split at worker edges" [llength $split]]
puts $summary [format "%-28s %10d" "nets routed" $rerouted]
close $summary

detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -drc_report_iter_step 5 -verbose 1

set markers [detailed_route_num_drvs]
set summary [open $out/post_route.txt a]
puts $summary [format "%-28s %10d" "DRC markers" $markers]
close $summary

# -----------------------------------------------------------------------------
# Timing again
# -----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db $out/$design.odb
if {$markers > 0} {
  error "detailed route leaves $markers DRC markers, see $out/drc.rpt"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/repaired.spef
foreach corner $corners {
  read_spef -corner $corner $out/repaired.spef
}
if {$constraints_on_parasitics} {
  read_constraints
}
timing_summary $out/post_route.txt after
report_check_types -max_slew -max_capacitance -violators > $out/electrical_after.txt
