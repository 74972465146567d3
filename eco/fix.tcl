# =============================================================================
# fix.tcl  Core reset into the clk gate enables, on the routed base
# =============================================================================

set clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
load_settings repair
source [file join [file dirname [info script]] fix_settings.tcl]
set block [ord::get_db_block]
set db    [ord::get_db]

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_FILE)
}
est::set_parasitics_src placement

proc timing_summary {file label} {
  global corners
  set summary [open $file a]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts $summary [format "%-32s %10.1f ps" "$label $check WNS $corner" \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    }
  }
  puts $summary [format "%-32s %10d" "$label slew violations" [sta::max_slew_violation_count]]
  close $summary
}

file delete -force $out/change.txt
timing_summary $out/change.txt before

# -----------------------------------------------------------------------------
# Start cells and nets
# -----------------------------------------------------------------------------

remove_fillers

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

global_route -start_incremental -allow_congestion

# -----------------------------------------------------------------------------
# Gates to change
# -----------------------------------------------------------------------------

# A gate belongs to a changed enable when its ENA pin reaches the enable's
# root net through buffers alone. The tree builder cloned the learn gate, so
# the clone is found the same way.
proc enable_root {iterm} {
  set net [$iterm getNet]
  while {[lsearch -exact $::changed_enables [$net getName]] < 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [[$driver getInst] getMaster]
    if {![string match BUF* [$cell getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set root [enable_root [$inst findITerm ENA]]
  if {$root ne ""} {
    lappend gates $inst
    puts "fix: [$inst getName] takes $root"
  }
}
foreach root $changed_enables {
  if {![llength [lsearch -all -inline [lmap gate $gates { enable_root [$gate findITerm ENA] }] $root]]} {
    error "no clock gate found for enable $root"
  }
}

# The reset is taken after the port's input buffer, which drives the rest of
# the reset tree
set port_net [[$block findBTerm rst_n] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} {
  error "rst_n drives [llength $port_loads] pins, expected its input buffer alone"
}
set port_buffer [[lindex $port_loads 0] getInst]
set reset_tap   [[$port_buffer findITerm Y] getNet]

# -----------------------------------------------------------------------------
# New cells
# -----------------------------------------------------------------------------

# One inverter next to the port buffer gives the asserted reset. Each gate
# then takes its old enable ORed with it, from a gate placed at its ENA pin,
# so that the reset reaches every gate within its early clock.
proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set reset_active [odb::dbNet_create $block first_edge_reset]
lassign [$port_buffer getLocation] x y
set inverter [new_cell $inverter_cell first_edge_reset_inverter $x $y]
[$inverter findITerm A] connect $reset_tap
[$inverter findITerm Y] connect $reset_active

foreach gate $gates {
  set name  [string map {. _} [file rootname [$gate getName]]]
  set ena   [$gate findITerm ENA]
  set old   [$ena getNet]
  set new   [odb::dbNet_create $block first_edge_${name}_enable]
  lassign [$gate getLocation] x y
  set or_gate [new_cell $or_cell first_edge_${name}_or $x $y]
  $ena disconnect
  $ena connect $new
  [$or_gate findITerm A] connect $old
  [$or_gate findITerm B] connect $reset_active
  [$or_gate findITerm Y] connect $new
}
global_connect

# -----------------------------------------------------------------------------
# Repair of the changed paths
# -----------------------------------------------------------------------------

# Margins of zero leave every start path alone unless the change made it
# miss, and no start buffer is removed. The new nets are timed on their
# Steiner-tree estimates and every start net keeps its extracted parasitics.
timing_summary $out/change.txt edited
foreach corner $corners {
  report_checks -corner $corner -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    -group_path_count 3 > $out/edited_setup_$corner.txt
  report_checks -corner $corner -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    -group_path_count 3 > $out/edited_hold_$corner.txt
}
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

set added   {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set removed [expr {[dict size $masters] + [llength $added] - [llength [$block getInsts]]}]

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    lappend locked $inst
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
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set file [open $out/resized_cells.txt w]
foreach inst $resized {
  puts $file [format "%-40s %-24s %s" [$inst getName] [dict get $masters [$inst getName]] [[$inst getMaster] getName]]
}
close $file
if {$moved || $removed} {
  write_db $out/failed.odb
  error "the change moved $moved and removed $removed start cells"
}

# -----------------------------------------------------------------------------
# Route the changed nets
# -----------------------------------------------------------------------------

# Only nets whose pins changed lose their wires. Every other wire, the
# clock tree's too, is kept.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
  puts "fix: route $name"
}
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt

set summary [open $out/change.txt a]
puts $summary [format "%-32s %10d" "clock gates changed" [llength $gates]]
puts $summary [format "%-32s %10d" "cells added" [llength $added]]
puts $summary [format "%-32s %10d" "cells removed" $removed]
puts $summary [format "%-32s %10d" "cells resized" [llength $resized]]
puts $summary [format "%-32s %10d" "start cells moved" $moved]
puts $summary [format "%-32s %10d" "nets routed" $rerouted]
close $summary
set file [open $out/added_cells.txt w]
foreach inst $added {
  puts $file [format "%-40s %-24s %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}
close $file

detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -drc_report_iter_step 5 -verbose 1
set markers [detailed_route_num_drvs]
set summary [open $out/change.txt a]
puts $summary [format "%-32s %10d" "DRC markers" $markers]
close $summary

# Written before extraction, which drops the router's patches
write_db $out/$design.odb
if {$markers > 0} {
  error "detailed route leaves $markers DRC markers, see $out/drc.rpt"
}

# -----------------------------------------------------------------------------
# Timing on extracted parasitics
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/changed.spef
foreach corner $corners {
  read_spef -corner $corner $out/changed.spef
}
timing_summary $out/change.txt after
foreach corner $corners {
  report_checks -corner $corner -path_delay max -through [get_nets first_edge_reset] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -group_path_count 4 -endpoint_path_count 1 > $out/reset_paths_$corner.txt
  report_checks -corner $corner -path_delay min -through [get_nets first_edge_reset] -format full_clock_expanded \
    -digits 1 -group_path_count 4 -endpoint_path_count 1 >> $out/reset_paths_$corner.txt
}
check_antennas -report_file $out/antenna.txt
