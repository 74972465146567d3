# =============================================================================
# slew_eco.tcl  Transition ECO on a routed database
# =============================================================================

# The post-route repair times each net that it changes on a Steiner-tree
# estimate. On the speed grade's database its repair_design found the slew
# misses of nets that the router took far round their pins, and of a long
# clock net, on the extracted wires, and changed nothing (run r43). This
# stage mends every net with a pin over the target (settings slew_eco) by
# rules that name no net, on the extracted wires of the database that it
# reads:
#   - a data net gets a stronger size of its driver, the smallest of the
#     driver's own flavour that brings every pin of the net under the
#     target on those wires without taking a pin of the driver's input nets
#     over it (or further over it);
#   - a data net whose driver has no such size gets a buffer beside the
#     driver, which then drives the net's wire;
#   - a clock net's driver moves part of the way to its loads, and the net
#     and the driver's input net get new global routes and are routed
#     again.
# Every other cell keeps its place and every other net its wires, but those
# that the router could not reach with their wires kept (eco/route_changed.tcl).

set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
load_settings repair post_route slew_eco
source [file join [file dirname [info script]] .. eco route_changed.tcl]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_FILE)
}
if {$constraints_on_parasitics} {
  read_constraints
}
if {$new_net_parasitics ne "none"} {
  est::set_parasitics_src $new_net_parasitics
}

proc eco_summary {file label} {
  global corners
  set summary [open $file a]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts $summary [format "%-28s %10.1f ps" "$label $check WNS $corner" \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    }
  }
  puts $summary [format "%-28s %10d" "$label slew violations" [sta::max_slew_violation_count]]
  puts $summary [format "%-28s %10d" "$label cap violations" [sta::max_capacitance_violation_count]]
  close $summary
}

file delete -force $out/slew_eco.txt $out/actions.txt
eco_summary $out/slew_eco.txt before
report_check_types -max_slew -max_capacitance -violators > $out/electrical_before.txt

# -----------------------------------------------------------------------------
# Nets over the target
# -----------------------------------------------------------------------------

# The pins over the target, from the report under a limit lowered to it.
# Every line of the report's table must read as a pin, or the stage stops.
set_max_transition $eco_slew_target [current_design]
set report [sta::redirect_string_begin; report_check_types -max_slew -violators; sta::redirect_string_end]
set over {}
foreach line [split $report \n] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] || [regexp {^-+$} $line]} continue
  if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    error "slew report line not understood: $line"
  }
  lappend over $pin $slew
}
# Back to the constraints' own limit
read_constraints

# The report gives names as timing does; the database escapes brackets
proc pin_iterm {block name} {
  set slash [string last / $name]
  if {$slash < 0} {
    error "pin $name over the slew target is a port, which this stage does not mend"
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    error "instance of pin $name not found"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "pin $name not found"
  }
  return $iterm
}

set nets [dict create]
foreach {pin slew} $over {
  set net [[pin_iterm $block $pin] getNet]
  dict set nets [$net getName] $net
}

# Worst slew of an odb pin over both corners, in ps
proc iterm_slew {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max
}

proc net_worst {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [iterm_slew $iterm])}]
  }
  return $worst
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
    error "net [$net getName] has [llength $drivers] driving pins and [llength [$net getBTerms]] ports"
  }
  return [lindex $drivers 0]
}

# Input nets of an instance, with their worst slew now
proc input_nets {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      lappend found $net [net_worst $net]
    }
  }
  return $found
}

# Stronger sizes of a master in its own flavour, weakest first: the names
# that differ only in the drive after "x", which the kit gives as a whole
# number with an optional "f"
proc stronger_sizes {master} {
  global dont_use_cells
  if {![regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_\w+)$} [$master getName] -> function drive fast flavour]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^[string map {. \\.} $function]x(\\d+)(f?)_$flavour\$" $name -> other other_fast]} continue
      if {$other < $drive || ($other == $drive && ($other_fast eq $fast || $fast eq "f"))} continue
      set barred 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} { set barred 1 }
      }
      if {!$barred} {
        lappend found [list $other [expr {$other_fast eq "f"}] $candidate]
      }
    }
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $found]] { lindex $entry 2 }]
}

# -----------------------------------------------------------------------------
# Edits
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

set actions [open $out/actions.txt w]
set clock_nets {}
set resized {}
set added {}
set eco_index 0
foreach name [lsort [dict keys $nets]] {
  set net [dict get $nets $name]
  set worst [net_worst $net]
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
    puts $actions [format "%-40s %7.2f ps  clock net, driver moved" $name $worst]
    continue
  }
  set driver [driver_of $net]
  set inst   [$driver getInst]
  set start  [$inst getMaster]
  set inputs [input_nets $inst]
  set chosen ""
  foreach candidate [stronger_sizes $start] {
    $inst swapMaster $candidate
    set fits [expr {[net_worst $net] <= $eco_slew_target}]
    foreach {input before} $inputs {
      if {[net_worst $input] > max($eco_slew_target, $before)} {
        set fits 0
      }
    }
    if {$fits} {
      set chosen $candidate
      break
    }
  }
  if {$chosen ne ""} {
    $inst setPlacementStatus PLACED
    lappend resized $inst
    puts $actions [format "%-40s %7.2f ps  %s %s -> %s, %.2f ps" $name $worst [$inst getName] \
      [$start getName] [$chosen getName] [net_worst $net]]
    continue
  }
  $inst swapMaster $start
  regexp {_(ASAP7_75t_\w+)$} [$start getName] -> flavour
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    lassign [list [$box xCenter] [$box yCenter]] x y
  }
  set buffer [insert_buffer -buffer_cell ${eco_buffer}_$flavour -net $name \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name slew_eco_buffer_$eco_index -net_name slew_eco_net_$eco_index]
  incr eco_index
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  puts $actions [format "%-40s %7.2f ps  %s after %s (%s), %.2f ps on the estimate" $name $worst \
    [$buffer getName] [$inst getName] [$start getName] [net_worst $net]]
}

# A clock net's driver moves part of the way to its loads before
# legalization, so that the global router takes the net and the driver's
# input net up again: it takes up only the nets whose pins moved or
# changed, and a net whose wire alone is destroyed keeps its old guides.
set clock_moved {}
if {[llength $clock_nets]} {
  foreach net $clock_nets {
    set driver [driver_of $net]
    set inst   [$driver getInst]
    lassign [pin_location $driver] driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [pin_location $iterm] load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
      incr loads
    }
    set shift_x [expr {round(($sum_x / $loads - $driver_x) * $eco_clock_move)}]
    set shift_y [expr {round(($sum_y / $loads - $driver_y) * $eco_clock_move)}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
    lappend clock_moved $inst
    puts $actions [format "%-40s %7s     %s moved by %.2f, %.2f um before legalization" "" "" [$inst getName] \
      [expr {double($shift_x) / $dbu}] [expr {double($shift_y) / $dbu}]]
  }
}
close $actions

# Only what the edits added or resized is legalized
set locked {}
set places [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    lappend locked $inst
    dict set places [$inst getName] [$inst getLocation]
  }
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
eco_summary $out/slew_eco.txt edited

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

set touched [dict create]
foreach net $clock_nets {
  dict set touched [$net getName] $net
}
foreach inst [concat $added $resized $clock_moved] {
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
foreach net [concat [dict values $touched] $split] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
global_connect

set summary [open $out/slew_eco.txt a]
puts $summary [format "%-28s %10d" "nets over the target" [dict size $nets]]
puts $summary [format "%-28s %10d" "drivers resized" [llength $resized]]
puts $summary [format "%-28s %10d" "buffers added" [llength $added]]
puts $summary [format "%-28s %10d" "clock drivers moved" [llength $clock_nets]]
puts $summary [format "%-28s %10d" "start cells moved" $moved]
puts $summary [format "%-28s %10d" "nets with changed pins" [dict size $touched]]
puts $summary [format "%-28s %10d" "nets split at worker edges" [llength $split]]
close $summary

detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -drc_report_iter_step 5 -verbose 1
set markers [detailed_route_num_drvs]
set summary [open $out/slew_eco.txt a]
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
eco_summary $out/slew_eco.txt after
report_check_types -max_slew -max_capacitance -violators > $out/electrical_after.txt
