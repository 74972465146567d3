# =============================================================================
# cts.tcl  Clock trees, SRAM branches and post-tree repair
# =============================================================================

source [file join [file dirname [info script]] open.tcl]
load_settings clock repair
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Every gate hangs on its clock port net, one level below the root of its
# tree, and stays beside its enable logic where the placer put it
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![llength [[[$inst findITerm CLK] getNet] getBTerms]]} {
    error "clock gate [$inst getName] is not clocked from a clock port"
  }
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder would put the twelve macros on a macro tree of their own,
# clocked well before the registers. Their pins come off the register tree
# instead, after it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend sram_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the tree routes on
# M5 at about 19.
# The tree builder's obstruction handling moves every branch point that falls
# on a key bank to the centre channel, which left west-column branches with
# 100 to 130 um nets and 434 ps of slew at leaf buffers. Without it the
# points stay where the tree puts them, and legalization only moves them off
# the banks to the nearest row.
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(CLOCK_TREE_SCRIPT)] && $::env(CLOCK_TREE_SCRIPT) ne ""} {
  source $::env(CLOCK_TREE_SCRIPT)
} else {
  clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf $clock_buffer \
    -sink_clustering_enable -repair_clock_nets -no_obstruction_aware {*}$clock_tree_options
}

# -----------------------------------------------------------------------------
# SRAM branches
# -----------------------------------------------------------------------------

# Branch buffers of a tree with their depth below the root: clock buffers
# that drive no register. Dummy loads are buffers with a free output.
proc branch_buffers {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set leaf 0
    foreach load [$output getITerms] {
      if {![$load isOutputSignal] && [[[$load getInst] getMaster] isSequential]} {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend found [list $inst $depth]
    }
    lappend found {*}[branch_buffers $output [expr {$depth + 1}]]
  }
  return $found
}

# Each SRAM gets a chain of buffers of its own, fed from the nearest branch
# that stands the set number of levels above the registers of its tree. The
# first buffer sits beside its branch buffer and the others are spread
# along the way to the macro's pins, one every segment at most. One buffer
# at the pins took a 55 to 95 um wire on its input (150 ps of transition
# after routing), and one at the branch drove it to the pins (290 ps). A
# chain that ended at the pins loaded its branch buffer with the first
# segment of wire, which put 75 ps on the branch and its registers at
# global route. The branches are found before any buffer is added.
set trees {}
set pins  {}
foreach {iterm name} $sram_pins {
  if {![dict exists $trees $name]} {
    dict set trees $name [branch_buffers [$block findNet $name]]
  }
  dict lappend pins [[$iterm getInst] getName] $iterm $name
}
set master  [[ord::get_db] findMaster $clock_buffer]
set index   0
set segment [expr {$sram_clock_segment * $dbu}]
dict for {sram members} $pins {
  lassign $members iterm name
  set branches [dict get $trees $name]
  if {![llength $branches]} {
    error "clock net $name has no branch buffer for $sram"
  }
  set level [expr {[tcl::mathfunc::max {*}[lmap branch $branches { lindex $branch 1 }]] - $sram_clock_lift}]
  set box   [$iterm getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set nearest ""
  foreach branch $branches {
    lassign $branch buffer depth
    if {$depth != $level} continue
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $buffer
      set best    $distance
    }
  }

  lassign [$nearest getLocation] branch_x branch_y
  set stages [expr {max(1, int(ceil(double($best) / $segment)))}]
  set source [[$nearest findITerm Y] getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master sram_clkbuf_${index}_$stage]
    set net    [odb::dbNet_create $block sram_clk_${index}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set x [expr {round($branch_x + ($pin_x - $branch_x) * double($stage) / $stages)}]
    set y [expr {round($branch_y + ($pin_y - $branch_y) * double($stage) / $stages)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $net
  }
  foreach {iterm name} $members {
    $iterm connect $source
  }
  puts [format "%-44s from %s, %d buffers" $sram [$nearest getName] $stages]
  incr index
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# AXI tree padding
# -----------------------------------------------------------------------------

# Mean latency at SS of a clock at the registers that capture paths from the
# other clock
proc crossing_latency {from to} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -scenes SS \
              -path_delay max -group_path_count 500 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no path from $from to $to"
  }
  set sum 0.0
  foreach end $ends {
    set sum [expr {$sum + [$end target_clk_delay]}]
  }
  return [sta::time_sta_ui [expr {$sum / [llength $ends]}]]
}

# The axi_clk tree is a few levels shallower than the clk tree, so buffers
# go in at its root, one at a time, until the two meet at the crossing
# registers within half the allowed skew
set core_latency [crossing_latency axi_clk clk]
set port_box    [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set port_x      [$port_box xCenter]
set port_y      [$port_box yCenter]
set padding 0
while {[set gap [expr {$core_latency - [crossing_latency clk axi_clk]}]] > $crossing_skew / 2.0} {
  if {$padding == 40} {
    error "axi_clk is still [format %.1f $gap] ps early after $padding buffers"
  }
  insert_buffer -buffer_cell $padding_buffer -net [get_nets [[[$block findBTerm axi_clk] getNet] getName]] \
    -location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu - 2.0}]] \
    -buffer_name axi_clk_padding_$padding -net_name axi_clk_padded_$padding
  incr padding
  estimate_parasitics -placement
}
puts [format "axi_clk padded by %d buffers, crossing gap %.1f ps" $padding $gap]
detailed_placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Hold is fixed beyond the 5 ps uncertainty, for the next stepping's 10 ps
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies $block
write_db $out/$design.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/worst_paths_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 1 > $out/hold_paths_$corner.txt
}
report_clock_skew -digits 1 > $out/clock_skew.txt
report_clock_latency -digits 1 > $out/clock_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# Slack by corner, tree size and hold buffers
set summary [open $out/cts.txt w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts $summary [format "%-20s %10.1f ps" "$check WNS $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    puts $summary [format "%-20s %10.1f ps" "$check TNS $corner" \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
set clock_buffers 0
set hold_buffers  0
set hold_area     0.0
set cell_area     0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[regexp {^(clkbuf|delaybuf|sram_clkbuf|axi_clk_padding)_} $name]} {
    incr clock_buffers
  } elseif {[string match hold* $name]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $summary [format "%-20s %10d" "clock buffers" $clock_buffers]
puts $summary [format "%-20s %10d" "axi_clk padding" $padding]
puts $summary [format "%-20s %10.1f ps" "crossing gap" $gap]
puts $summary [format "%-20s %10d" "hold buffers" $hold_buffers]
puts $summary [format "%-20s %10.1f %%" "hold buffer area" [expr {100 * $hold_area / $cell_area}]]
puts $summary [format "%-20s %10.1f um2" "cell area" $cell_area]
puts $summary [format "%-20s %10d" "instances" [llength [$block getInsts]]]
close $summary
report_checks -path_delay min -scenes FF -to [get_cells -filter "ref_name =~ fake*" *] \
  -group_path_count 12 -endpoint_path_count 1 -format end > $out/sram_hold.txt
