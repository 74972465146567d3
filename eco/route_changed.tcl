# =============================================================================
# route_changed.tcl  Kept wires the router cannot rip up at their pins
# =============================================================================

# With only the changed nets' wires destroyed, the detailed router stopped on
# SDFHx1 scan and data pins without an access point (DRT-1231, runs r11, r14
# and r20). Each such pin's kept wire had been split by the base's router at
# a vertex inside the pin's own M2 shape, on the edge between two router
# workers. When a later worker rips that net up, the wire's end ties the pin
# to a worker that holds none of its access points. Workers are 7 global
# route cells wide and their edges shift by 0, 2 and 5 cells between passes,
# so each such vertex lies on a cell line whose index modulo 7 is 0, 5 or 2.
# The wires of those nets are destroyed as well and routed again.

# Placed box of a master shape under the instance's orientation
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set origin [$inst getBBox]
  set x0 [$origin xMin]
  set y0 [$origin yMin]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  switch [$inst getOrient] {
    R0    { return [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]] }
    MX    { return [list [expr {$x0 + $x1}] [expr {$y0 + $height - $y2}] [expr {$x0 + $x2}] [expr {$y0 + $height - $y1}]] }
    MY    { return [list [expr {$x0 + $width - $x2}] [expr {$y0 + $y1}] [expr {$x0 + $width - $x1}] [expr {$y0 + $y2}]] }
    R180  { return [list [expr {$x0 + $width - $x2}] [expr {$y0 + $height - $y2}] [expr {$x0 + $width - $x1}] [expr {$y0 + $height - $y1}]] }
    default { error "orientation [$inst getOrient] of [$inst getName]" }
  }
}

# Path vertices of a wire as {layer x y}
proc wire_vertices {wire} {
  set points  {}
  set layer   ""
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch $op {
      0 - 1 - 2 { set layer [[$decoder getLayer] getName] }
      4 { lappend points [list $layer {*}[$decoder getPoint]] }
      5 { lappend points [list $layer {*}[lrange [$decoder getPoint_ext] 0 1]] }
      12 { break }
    }
  }
  return [lsort -unique $points]
}

proc on_worker_edge {value step} {
  expr {$value % $step == 0 && (($value / $step) % 7) in {0 5 2}}
}

# Kept nets, not in the dictionary given, with a vertex strictly inside one
# of their own pin shapes on a worker edge
proc split_on_worker_edges {block skipped} {
  set grid [$block getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skipped [$net getName]]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set points [wire_vertices [$net getWire]]
    set split 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          lassign [placed_box $inst $box] x1 y1 x2 y2
          foreach point $points {
            lassign $point player x y
            if {$player ne $layer || $x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
            if {($x > $x1 && $x < $x2 && [on_worker_edge $x $step])
                || ($y > $y1 && $y < $y2 && [on_worker_edge $y $step])} {
              set split 1
            }
          }
        }
      }
    }
    if {$split} {
      lappend found $net
    }
  }
  return $found
}
