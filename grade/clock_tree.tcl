# =============================================================================
# clock_tree.tcl  Designed clk and axi_clk trees of the speed grade
# =============================================================================

# Sourced by flow/cts.tcl in place of the tree builder, once the SRAM clock
# pins are off their nets. Each clock port drives one root buffer beside its
# pin. The root drives the clock gates, which move to the middle of their
# registers, and one buffer for the free registers in the same place. Below
# each gate and the free buffer, a branch buffer, a row of middle buffers
# and leaf buffers reach the registers in clusters, every branch with the
# same number of levels, so that no branch waits on another. The SRAMs get
# their own chains from the output of their gate, so that they are clocked
# ahead of the registers that drive their inputs.

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}

proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  set count [llength $items]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Items {x y ...} split into the given number of groups of equal size, each
# cut across the longer side of its box
proc partition {items groups} {
  if {$groups <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set first  [expr {$groups / 2}]
  set split  [expr {int(round(double([llength $items]) * $first / $groups))}]
  set split  [expr {max(1, min([llength $items] - 1, $split))}]
  return [concat [partition [lrange $sorted 0 [expr {$split - 1}]] $first] \
                 [partition [lrange $sorted $split end] [expr {$groups - $first}]]]
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

proc add_buffer {master_name name location input} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $output
}

# Sinks {x y iterm} in clusters of at most tree_leaf_size registers, each
# cluster on a leaf buffer, the leaves in groups of at most tree_fanout on a
# middle buffer, and the middle buffers on one branch buffer from the input
proc build_branch {name input sinks} {
  global tree_leaf_size tree_fanout tree_branch_buffer tree_middle_buffer tree_leaf_buffer
  set leaf_count  [expr {int(ceil(double([llength $sinks]) / $tree_leaf_size))}]
  set leaves      [partition $sinks $leaf_count]
  set leaf_points {}
  foreach leaf $leaves {
    lappend leaf_points [list {*}[centroid $leaf] $leaf]
  }
  set group_count [expr {int(ceil(double([llength $leaves]) / $tree_fanout))}]

  set branch [add_buffer $tree_branch_buffer clkbuf_${name}_branch [centroid $sinks] $input]
  set index 0
  foreach group [partition $leaf_points $group_count] {
    set middle [add_buffer $tree_middle_buffer clkbuf_${name}_middle_$index [centroid $group] $branch]
    foreach leaf_point $group {
      lassign $leaf_point x y members
      set leaf [add_buffer $tree_leaf_buffer clkbuf_${name}_leaf_$index [list $x $y] $middle]
      foreach sink $members {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $leaf
      }
      incr index
    }
  }
  return [list $leaf_count $group_count]
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      error "clock net [$net getName] drives [[$iterm getInst] getName] ([$master getName]), which is no register"
    }
    lappend sinks [list {*}[pin_location $iterm] $iterm]
  }
  return $sinks
}

proc build_clock {port_name} {
  global block dbu tree_root_buffer tree_root_offset
  set port [$block findBTerm $port_name]
  set net  [$port getNet]
  set gates {}
  set free  {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {[[$inst getMaster] isSequential]} {
      lappend free [list {*}[pin_location $iterm] $iterm]
    } else {
      error "clock port $port_name drives [$inst getName], which is neither a gate nor a register"
    }
  }

  # Root beside the pin, on the die side of it
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set root_location [list [$pin_box xCenter] [expr {[$pin_box yMin] - $tree_root_offset * $dbu}]]
  foreach inst $gates {
    [$inst findITerm CLK] disconnect
  }
  foreach sink $free {
    [lindex $sink 2] disconnect
  }
  set root [add_buffer $tree_root_buffer clkbuf_${port_name}_root $root_location $net]

  # Gates in the middle of their registers, each with its branch
  foreach inst $gates {
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [register_sinks $gated]
    set location [centroid $sinks]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect $root
    set name [string map {. _ / _} [$inst getName]]
    lassign [build_branch $name $gated $sinks] leaves groups
    puts [format "%-28s %5d registers %4d leaves %3d middle buffers" [$inst getName] [llength $sinks] $leaves $groups]
  }

  # Free registers on a buffer in the place of a gate
  if {[llength $free]} {
    global tree_gate_buffer
    set free_net [add_buffer $tree_gate_buffer clkbuf_${port_name}_free [centroid $free] $root]
    foreach sink $free {
      [lindex $sink 2] connect $free_net
    }
    lassign [build_branch ${port_name}_free $free_net [register_sinks $free_net]] leaves groups
    puts [format "%-28s %5d registers %4d leaves %3d middle buffers" "$port_name free" [llength $free] $leaves $groups]
  }
}

build_clock clk
build_clock axi_clk

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Each macro's pins hang on a chain of buffers from the output of the gate
# whose net they came from, the first beside the gate and one every segment
# on the way to the pins. The macros are then clocked one branch level ahead
# of the registers, which gives their 50 ps input hold without delay cells.
set index 0
set members {}
foreach {iterm name} $sram_pins {
  dict lappend members [[$iterm getInst] getName] $iterm $name
}
set segment [expr {$sram_clock_segment * $dbu}]
dict for {sram pins} $members {
  lassign $pins iterm name
  set source [$block findNet $name]
  set driver [$source getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net $name of $sram has no driver"
  }
  lassign [pin_location $driver] start_x start_y
  lassign [pin_location $iterm] pin_x pin_y
  set distance [expr {abs($pin_x - $start_x) + abs($pin_y - $start_y)}]
  set stages [expr {max(1, int(ceil(double($distance) / $segment)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {round($start_x + ($pin_x - $start_x) * double($stage) / $stages)}]
    set y [expr {round($start_y + ($pin_y - $start_y) * double($stage) / $stages)}]
    set source [add_buffer $sram_clock_buffer sram_clkbuf_${index}_$stage [list $x $y] $source]
  }
  foreach {pin pin_net} $pins {
    $pin connect $source
  }
  puts [format "%-44s from %s, %d buffers" $sram [[$driver getInst] getName] $stages]
  incr index
}
set sram_pins {}

# The tree builder is kept for its wire repair, which buffers any clock net
# that the placement of the tree left too long
estimate_parasitics -placement
repair_clock_nets
detailed_placement
