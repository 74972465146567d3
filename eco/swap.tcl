# =============================================================================
# swap.tcl  Faster twins on the routed database
# =============================================================================

# The last transition and setup misses of the repaired and routed database
# are mended by swapping cells to their twins of a faster threshold voltage
# (RVT to LVT, LVT to SLVT). A twin has the same outline, pins and
# obstructions on every routing layer, so no wire changes and the
# extracted parasitics stay valid. Nothing is added, moved or routed.

set clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
load_settings repair post_route
if {[info exists ::env(REPAIR_SETTINGS)]} {
  source $::env(REPAIR_SETTINGS)
}
set block [ord::get_db_block]

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_FILE)
}

proc timing_summary {file label} {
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

file delete -force $out/swap.txt
timing_summary $out/swap.txt before

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [[$inst getMaster] getName]
}

# -----------------------------------------------------------------------------
# Twins
# -----------------------------------------------------------------------------

proc faster_twin {master} {
  foreach {slow fast} {_R _L _L _SL} {
    if {[string match *_ASAP7_75t$slow $master]} {
      return [[ord::get_db] findMaster [string range $master 0 end-[string length $slow]]$fast]
    }
  }
  return NULL
}

# Names in the timing report are unescaped; the database escapes brackets
proc report_inst {pin_name} {
  set inst_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  set mterm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
  list [[ord::get_db_block] findInst $inst_name] $mterm
}

# The driver of each pin over the transition limit takes its faster twin,
# until no pin is over or no driver has one left, at most five times. A pin
# in the report that the database lacks stops the stage.
set swapped [dict create]
for {set pass 1} {$pass <= 5} {incr pass} {
  report_check_types -max_slew -violators > $out/slew_pass$pass.txt
  set drivers [dict create]
  set fh [open $out/slew_pass$pass.txt]
  while {[gets $fh line] >= 0} {
    if {[string first VIOLATED $line] < 0} continue
    if {![regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin_name]} {
      error "unparsed line of the transition report: $line"
    }
    lassign [report_inst $pin_name] inst mterm_name
    if {$inst eq "NULL"} {
      error "no instance for pin $pin_name of the transition report"
    }
    set iterm [$inst findITerm $mterm_name]
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        dict set drivers [[$other getInst] getName] [$other getInst]
      }
    }
  }
  close $fh
  set changed 0
  dict for {name inst} $drivers {
    set twin [faster_twin [[$inst getMaster] getName]]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      dict set swapped $name 1
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
set slew_swaps [dict size $swapped]
timing_summary $out/swap.txt "after slew"

# Setup paths under the margin, by threshold swaps alone
repair_timing -setup -sequence vt_swap -setup_margin $swap_setup_margin -skip_last_gasp
timing_summary $out/swap.txt "after setup"

# -----------------------------------------------------------------------------
# Count and write
# -----------------------------------------------------------------------------

set twins 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] ne [[$inst getMaster] getName]} {
    incr twins
  }
}
set summary [open $out/swap.txt a]
puts $summary [format "%-28s %10d" "drivers swapped for slew" $slew_swaps]
puts $summary [format "%-28s %10d" "cells swapped in the stage" $twins]
close $summary
report_check_types -max_slew -max_capacitance -violators > $out/electrical_after.txt

write_db $out/$design.odb
