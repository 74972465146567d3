# =============================================================================
# clock_tree.tcl  Designed clk and axi_clk trees of the speed grade
# =============================================================================

# Sourced by flow/cts.tcl in place of the tree builder, once the SRAM clock
# pins are off their nets. A clock's registers are split into regions, each
# the registers of one gate or free registers. A gate with more registers
# than one region takes is copied, one copy in the middle of each region,
# and free registers get a buffer in the place of a gate. A region that
# would need more than a few middle buffers lies scattered, and is halved
# until it does not. The port drives a root buffer beside its pin, and the
# root a few centre buffers near the middle of the regions, each of which
# drives the gates on its side. Below each gate, middle buffers and leaf
# buffers reach the registers in clusters. Every register is six cells from
# its port, padding aside, and every net but the centre buffer's spans a
# region at most, because the thin wires make a long net slow. Run r33 put
# repeaters halfway along long clock wires instead, and still left 21
# clock pins over the 90 ps limit after routing.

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

# Half perimeter of the box around items {x y ...}
proc span {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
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

# Leaf clusters of one region's sinks {x y iterm}, grouped under middle
# buffers: a list of groups, each a list of leaves {x y sinks}. A leaf takes
# at most tree_leaf_size registers, and a cluster wider than tree_leaf_span
# is split, because a far register makes its leaf slow. A middle buffer
# takes at most tree_middle_fanout leaves, and a group wider than
# tree_middle_span is split the same way, because free registers lie
# scattered over the die.
proc middle_groups {sinks} {
  global tree_leaf_size tree_leaf_span tree_middle_fanout tree_middle_span
  set leaf_count [expr {int(ceil(double([llength $sinks]) / $tree_leaf_size))}]
  set leaves     {}
  set pending    [partition $sinks $leaf_count]
  while {[llength $pending]} {
    set pending [lassign $pending leaf]
    if {[span $leaf] > $tree_leaf_span * $::dbu && [llength $leaf] > 1} {
      lappend pending {*}[partition $leaf 2]
    } else {
      lappend leaves [list {*}[centroid $leaf] $leaf]
    }
  }
  set middle_count [expr {int(ceil(double([llength $leaves]) / $tree_middle_fanout))}]
  set groups       {}
  set pending      [partition $leaves $middle_count]
  while {[llength $pending]} {
    set pending [lassign $pending group]
    if {[span $group] > $tree_middle_span * $::dbu && [llength $group] > 1} {
      lappend pending {*}[partition $group 2]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

# Sinks of one region on middle and leaf buffers below the region's input
proc build_region {name input sinks} {
  global tree_middle_buffer tree_leaf_buffer
  set groups [middle_groups $sinks]
  set index 0
  set middle_index 0
  set middles {}
  foreach group $groups {
    set middle [add_buffer $tree_middle_buffer clkbuf_${name}_middle_$middle_index [centroid $group] $input]
    lappend middles $middle
    incr middle_index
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
  return [list $middles $index [llength $groups]]
}

# A clock's registers of one gate or of no gate, as regions: groups of at
# most one region's size, and a group whose registers need more than
# tree_region_middles middle buffers is halved across its longer side, and
# so on. Such a group lies scattered, and in run r32 one gate buffer wired
# to 10 to 12 middle buffers across up to 180 um left their inputs at up
# to 195 ps after routing, while every region of at most 6 stayed under
# the 90 ps limit.
proc regions_of {sinks} {
  set regions {}
  set pending [partition $sinks [region_count $sinks]]
  while {[llength $pending]} {
    set pending [lassign $pending group]
    set groups [middle_groups $group]
    set points [lmap middle $groups { centroid $middle }]
    if {([llength $groups] > $::tree_region_middles || [span $points] > $::tree_region_span * $::dbu) && \
        [llength $group] > 1} {
      lappend pending {*}[partition $group 2]
    } else {
      lappend regions $group
    }
  }
  return $regions
}

# Number of regions for a set of registers
proc region_count {sinks} {
  global tree_leaf_size tree_middle_fanout tree_region_middles
  set region_size [expr {$tree_leaf_size * $tree_middle_fanout * $tree_region_middles}]
  return [expr {int(ceil(double([llength $sinks]) / $region_size))}]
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

# Branch buffers of each gated or free net, for the SRAM chains
set branches {}

proc build_clock {port_name} {
  global block dbu branches tree_copies tree_root_buffer tree_root_fraction tree_centre_buffer tree_centre_count \
    tree_centre_fraction tree_branch_buffer tree_branch_fanout tree_branch_span tree_branch_fraction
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

  # Regions: each gate's registers, and the free registers, in groups of at
  # most one region's size, each group {x y gate sinks} at its centroid
  set regions {}
  foreach inst $gates {
    [$inst findITerm CLK] disconnect
    set sinks [register_sinks [[$inst findITerm GCLK] getNet]]
    foreach group [regions_of $sinks] {
      lappend regions [list {*}[centroid $group] $inst $group]
    }
  }
  foreach sink $free {
    [lindex $sink 2] disconnect
  }
  if {[llength $free]} {
    foreach group [regions_of $free] {
      lappend regions [list {*}[centroid $group] "" $group]
    }
  }

  # Root part of the way from the pin to the middle of the regions, so
  # that neither the port's wire nor the root's is long enough to slow its
  # edge. Halfway (runs r29 to r34), the root's net to the two west centre
  # buffers ran about 80 um, and their inputs saw 97 to 99 ps after routing
  # (r34); the port's net has a single load.
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  lassign [centroid $regions] middle_x middle_y
  set root_location [list [expr {round([$pin_box xCenter] + ($middle_x - [$pin_box xCenter]) * $tree_root_fraction)}] \
                          [expr {round([$pin_box yMin] + ($middle_y - [$pin_box yMin]) * $tree_root_fraction)}]]
  set root [add_buffer $tree_root_buffer clkbuf_${port_name}_root $root_location $net]
  set tree_copies {}
  set centre_index 0
  foreach direction [partition $regions [expr {min($tree_centre_count, [llength $regions])}]] {
    # One centre buffer for each group of regions, part of the way from the
    # middle towards them
    lassign [centroid $direction] group_x group_y
    set location [list [expr {round($middle_x + ($group_x - $middle_x) * $tree_centre_fraction)}] \
                       [expr {round($middle_y + ($group_y - $middle_y) * $tree_centre_fraction)}]]
    set centre [add_buffer $tree_centre_buffer clkbuf_${port_name}_centre_$centre_index $location $root]
    # Branch buffers below the centre, each on at most tree_branch_fanout
    # regions within tree_branch_span. With the scattered regions halved, a
    # clock has some 25 regions, and a centre buffer wired to 7 of them
    # across a quarter of the die was far over the transition limit on the
    # estimate. The first branch buffer stands part of the way from the
    # centre buffer towards its regions, and each further one part of the
    # way from the branch buffer before it towards its own regions, which
    # strings them out along the centre buffer's side (runs r34 and r35).
    set pending [partition $direction [expr {int(ceil(double([llength $direction]) / $tree_branch_fanout))}]]
    set branch_groups {}
    while {[llength $pending]} {
      set pending [lassign $pending branch_group]
      if {[span $branch_group] > $tree_branch_span * $dbu && [llength $branch_group] > 1} {
        lappend pending {*}[partition $branch_group 2]
      } else {
        lappend branch_groups $branch_group
      }
    }
    set branch_index 0
    set anchor $location
    foreach branch_group $branch_groups {
      lassign [centroid $branch_group] branch_x branch_y
      set anchor [list [expr {round($branch_x + ([lindex $anchor 0] - $branch_x) * $tree_branch_fraction)}] \
                       [expr {round($branch_y + ([lindex $anchor 1] - $branch_y) * $tree_branch_fraction)}]]
      set branch [add_buffer $tree_branch_buffer clkbuf_${port_name}_centre_${centre_index}_branch_$branch_index \
                    $anchor $centre]
      incr branch_index
      build_branch $port_name $branch $branch_group
    }
    incr centre_index
  }
}

# Regions {x y gate sinks} of one branch buffer: each gate, copied where it
# has several regions, or a buffer in the place of a gate for free
# registers, with a gate buffer, middle and leaf buffers below it
proc build_branch {port_name driver regions} {
  global block branches tree_copies tree_gate_cell tree_gate_buffer tree_free_buffer
  set net [[$block findBTerm $port_name] getNet]
  set gate_master [[ord::get_db] findMaster $tree_gate_cell]
  foreach region $regions {
    lassign $region x y inst group
    if {$inst eq ""} {
      set index  [expr {[dict exists $tree_copies free] ? [llength [dict get $tree_copies free]] : 0}]
      set output [add_buffer $tree_free_buffer clkbuf_${port_name}_free_$index [list $x $y] $driver]
      set output [add_buffer $tree_gate_buffer clkbuf_${port_name}_free_${index}_gate [list $x $y] $output]
      foreach sink $group {
        [lindex $sink 2] connect $output
      }
      set label  ${port_name}_free_$index
      set gate   [[$output getFirstOutput] getInst]
      set tree   $net
      dict lappend tree_copies free $index
    } else {
      set name [string map {. _ / _ \\ "" [ _ ] _} [$inst getName]]
      set copy [expr {[dict exists $tree_copies $inst] ? [llength [dict get $tree_copies $inst]] : 0}]
      set tree [[$inst findITerm GCLK] getNet]
      if {$copy == 0} {
        set gate   $inst
        set output $tree
        $gate swapMaster $gate_master
      } else {
        set gate   [odb::dbInst_create $block $gate_master [$inst getName]_copy_$copy]
        set output [odb::dbNet_create $block ${name}_copy_${copy}_clk]
        $output setSigType CLOCK
        foreach pin {ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$gate findITerm GCLK] connect $output
      }
      dict lappend tree_copies $inst $copy
      [$gate findITerm CLK] connect $driver
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      set label  ${name}_$copy
      set output [add_buffer $tree_gate_buffer clkbuf_${label}_gate [list $x $y] $output]
    }
    lappend ::tree_inputs [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]] $group
    lassign [build_region $label $output $group] middles leaves middle_count
    dict lappend branches [$tree getName] {*}$middles
    puts [format "%-36s %5d registers %4d leaves %3d middle buffers" [$gate getName] [llength $group] $leaves $middle_count]
  }
}

set tree_inputs {}
build_clock clk
build_clock axi_clk

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

# Regions differ in wire, so a region whose registers are clocked well ahead
# of the latest one of its clock gets padding buffers in front of its gate,
# one for each step of about one buffer's delay
proc mean_arrival {sinks} {
  set sum 0.0
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set latest   {}
set arrivals {}
set clocks   {}
foreach {input sinks} $tree_inputs {
  set sink_pin [get_pins [[[lindex [lindex $sinks 0] 2] getInst] getName]/CLK]
  set clock    [get_name [lindex [get_property $sink_pin clocks] 0]]
  set arrival  [mean_arrival $sinks]
  dict set arrivals $input $arrival
  dict set clocks $input $clock
  if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
    dict set latest $clock $arrival
  }
}
dict for {input arrival} $arrivals {
  set gap   [expr {[dict get $latest [dict get $clocks $input]] - $arrival}]
  set count [expr {min($tree_padding_limit, int(round($gap / $tree_padding_delay)))}]
  set inst  [$input getInst]
  set name  [string map {. _ / _ \\ "" [ _ ] _} [$inst getName]]
  # The first padding buffer goes halfway along the wire from the centre
  # buffer, where it also shortens that wire, and the others beside the gate
  lassign [pin_location [[$input getNet] getFirstOutput]] start_x start_y
  lassign [pin_location $input] end_x end_y
  set halfway [list [expr {round(($start_x + $end_x) / 2.0)}] [expr {round(($start_y + $end_y) / 2.0)}]]
  for {set step 0} {$step < $count} {incr step} {
    set location [expr {$step == 0 ? $halfway : [list $end_x $end_y]}]
    set output [add_buffer $tree_padding_buffer clkbuf_${name}_padding_$step $location [$input getNet]]
    $input disconnect
    $input connect $output
  }
  puts [format "%-36s %7.1f ps before the latest region, %d padding buffers" [$inst getName] $gap $count]
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Each macro's pins hang on a chain of buffers from the nearest middle buffer
# of the net that they came from, the first beside the middle buffer and one
# every segment on the way to the pins. The macros are clocked about as late
# as the registers, which leaves their 50 ps input hold to a few buffers.
set index 0
set members {}
foreach {iterm name} $sram_pins {
  dict lappend members [[$iterm getInst] getName] $iterm $name
}
set segment [expr {$sram_clock_segment * $dbu}]
dict for {sram pins} $members {
  lassign $pins iterm name
  if {![dict exists $branches $name]} {
    error "clock net $name of $sram has no tree"
  }
  lassign [pin_location $iterm] pin_x pin_y
  set nearest ""
  foreach branch [dict get $branches $name] {
    set driver [$branch getFirstOutput]
    lassign [pin_location $driver] x y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $branch
      set best    $distance
      set start_x $x
      set start_y $y
    }
  }
  set source $nearest
  set stages [expr {max(1, int(ceil(double($best) / $segment)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {round($start_x + ($pin_x - $start_x) * double($stage) / $stages)}]
    set y [expr {round($start_y + ($pin_y - $start_y) * double($stage) / $stages)}]
    set source [add_buffer $sram_clock_buffer sram_clkbuf_${index}_$stage [list $x $y] $source]
  }
  foreach {pin pin_net} $pins {
    $pin connect $source
  }
  puts [format "%-44s from %s, %d buffers" $sram [[[$nearest getFirstOutput] getInst] getName] $stages]
  incr index
}
set sram_pins {}
detailed_placement
