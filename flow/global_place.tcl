# =============================================================================
# global_place.tcl  Scan flops, global placement and chain stitching
# =============================================================================

source [file join [file dirname [info script]] open.tcl]
load_settings place
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# scan_replace fails on this kit, so every flop is rebuilt as its scan twin:
# CLK, D, QN and the supplies keep their nets, SE goes to scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QN)(x\d+_ASAP7_75t_\w+)$} $cell -> family size]} continue
  set master [$db findMaster [dict get $scan_swap $family]$size]
  if {$master eq "NULL"} {
    error "no scan twin for [$inst getName] ($cell)"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  lappend flops $inst
}
puts "swapped [llength $flops] flops to scan flops"

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        return [clock_root [$input getNet]]
      }
    }
  }
  error "clock net [$net getName] reaches no clock port"
}

# Flops by clock and location
set domains {}
foreach inst $flops {
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $x $y $inst]
}

# Net of a port, made for a scan input that drives nothing yet
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# Each clock's flops are cut into upright stripes of equal count, one chain a
# stripe, which runs up its left half and down its right half
set chain  0
set report [open $out/scan_chains.txt w]
puts $report [format "%-6s %-8s %6s %9s %9s" chain clock flops x_from_um x_to_um]
foreach {clock count} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "no flop is clocked by $clock"
  }
  set members [lsort -integer -index 0 [dict get $domains $clock]]
  set total   [llength $members]
  if {$total > $count * $scan_chain_limit} {
    error "$total flops on $clock do not fit $count chains of $scan_chain_limit"
  }
  dict unset domains $clock
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first  [expr {$stripe * $total / $count}]
    set last   [expr {($stripe + 1) * $total / $count - 1}]
    set slice  [lrange $members $first $last]
    set middle [expr {[llength $slice] / 2}]
    set order  [concat [lsort -integer -index 1 [lrange $slice 0 $middle-1]] \
                       [lsort -integer -decreasing -index 1 [lrange $slice $middle end]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach entry $order {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect $previous

    puts $report [format "%-6d %-8s %6d %9.1f %9.1f" $chain $clock [llength $slice] \
      [expr {double([lindex $slice 0 0]) / $dbu}] [expr {double([lindex $slice end 0]) / $dbu}]]
    incr chain
  }
}
close $report
if {[dict size $domains]} {
  error "flops on clocks with no chain: [dict keys $domains]"
}

# The tie buffers that held scan_out low are now dead
eliminate_dead_logic

# -----------------------------------------------------------------------------
# Ports and ties
# -----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_tie_fanout [lindex [get_lib_pins */[join $tie_low /]] 0]
repair_tie_fanout [lindex [get_lib_pins */[join $tie_high /]] 0]
global_connect

# -----------------------------------------------------------------------------
# Checks and database
# -----------------------------------------------------------------------------

check_supplies $block 0

# Unconstrained endpoints, unclocked registers and loops stop the stage
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set problems [sta::redirect_string_end]
if {[string trim $problems] ne ""} {
  puts $problems
  error "the constraints leave paths unchecked"
}

write_db $out/$design.odb
