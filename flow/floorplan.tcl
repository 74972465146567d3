# =============================================================================
# floorplan.tcl  Die, macro spine, taps, channels and pins
# =============================================================================

source [file join [file dirname [info script]] open.tcl]
load_settings floorplan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The first index in a bank's instance name is its way, so sorting by name
# gives the key banks by way and the counter banks by way and half
set key_banks     {}
set counter_banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128    { lappend key_banks     [list [$inst getName] $inst] }
    fakeregfile_128x64 { lappend counter_banks [list [$inst getName] $inst] }
  }
}
set key_banks     [lmap entry [lsort -dictionary -index 0 $key_banks] { lindex $entry 1 }]
set counter_banks [lmap entry [lsort -dictionary -index 0 $counter_banks] { lindex $entry 1 }]
if {[llength $key_banks] != 4 || [llength $counter_banks] != 8} {
  error "expected 4 key banks and 8 counter banks, found [llength $key_banks] and [llength $counter_banks]"
}

# Up to the next multiple of the grid
proc snap {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

set key_width      [expr {double([[[lindex $key_banks 0] getMaster] getWidth]) / $dbu}]
set key_height     [expr {double([[[lindex $key_banks 0] getMaster] getHeight]) / $dbu}]
set counter_width  [expr {double([[[lindex $counter_banks 0] getMaster] getWidth]) / $dbu}]
set counter_height [expr {double([[[lindex $counter_banks 0] getMaster] getHeight]) / $dbu}]
set spine_height   [expr {[snap $key_height 2.16] + $counter_height}]

# -----------------------------------------------------------------------------
# Die size from the synthesized area
# -----------------------------------------------------------------------------

# Measured areas
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^DFF[HL]QN} [$master getName]]} {
    incr flops
  }
}

# Scan flop growth
set db           [ord::get_db]
set scan_flop    [$db findMaster SDFHx1_ASAP7_75t_L]
set plain_flop   [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan_area    [expr {$flops * double([$scan_flop getWidth] * [$scan_flop getHeight]
                                        - [$plain_flop getWidth] * [$plain_flop getHeight]) / $dbu / $dbu}]
set planned_area [expr {$cell_area * (1 + $growth) + $scan_area + $macro_area}]
set core_needed  [expr {$planned_area / $utilization}]

# Die sides step by 3.24 um and 2.16 um, which keeps the 1.5 ratio exact and
# puts every edge on the site and row grids. The core must also hold the
# spine with its halos after snapping to the 2.16 um grid.
set step 0
while {(3.24 * $step - 2 * $core_margin) * (2.16 * $step - 2 * $core_margin) < $core_needed
       || 2.16 * $step - 2 * $core_margin < $spine_height + 2 * $macro_halo + 2.16} {
  incr step
}

# A part that must keep another part's outline names its step
if {[info exists die_step]} {
  if {$die_step < $step} {
    puts "die step $die_step is below the $step that the planned utilization asks for"
  }
  set step $die_step
}
set die_width  [expr {3.24 * $step}]
set die_height [expr {2.16 * $step}]
set core       [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment

# Summary
set summary [open $out/floorplan.txt w]
puts $summary [format "%-20s %10.1f um2" "cell area"          $cell_area]
puts $summary [format "%-20s %10.1f um2 (%d flops)" "scan flop growth" $scan_area $flops]
puts $summary [format "%-20s %10.1f um2" "macro area"         $macro_area]
puts $summary [format "%-20s %10.1f um2" "planned area"       $planned_area]
puts $summary [format "%-20s %10.2f x %.2f um" "die"          $die_width $die_height]
puts $summary [format "%-20s %10.2f x %.2f um" "core"         [expr {$die_width - 2 * $core_margin}] \
                                                            [expr {$die_height - 2 * $core_margin}]]
puts $summary [format "%-20s %10.1f %%" "planned utilization" \
  [expr {100 * $planned_area / ($die_width - 2 * $core_margin) / ($die_height - 2 * $core_margin)}]]

# -----------------------------------------------------------------------------
# Macro spine
# -----------------------------------------------------------------------------

set core_width     [expr {[lindex $core 2] - [lindex $core 0]}]
set core_height    [expr {[lindex $core 3] - [lindex $core 1]}]

# Macro origins lie on the site grid in x and on the 2.16 um grid of rows and
# M4 tracks in y, so that every macro pin is on a track
set key_pitch      [snap $key_width 0.054]
set counter_pitch  [snap $counter_width 0.054]
set key_y          [snap [expr {[lindex $core 1] + ($core_height - $spine_height) / 2}] 2.16]
set counter_y      [snap [expr {$key_y + $key_height}] 2.16]

# Key banks stand back to back in two pairs, pins facing out; each way's two
# counter banks stand back to back above it, with a pin channel between pairs
set placements {}
foreach centre $key_pair_centres pair {0 1} {
  set left [snap [expr {[lindex $core 0] + $centre * $core_width - $key_pitch}] 0.054]
  set way  [expr {2 * $pair}]
  lappend placements [lindex $key_banks $way]                 $left                          $key_y R0
  lappend placements [lindex $key_banks [expr {$way + 1}]]    [expr {$left + $key_pitch}]    $key_y MY

  set counter_left [snap [expr {$left + $key_pitch - $counter_pitch * 2 - $macro_channel / 2}] 0.054]
  foreach way [list $way [expr {$way + 1}]] {
    lappend placements [lindex $counter_banks [expr {2 * $way}]]     $counter_left                            $counter_y R0
    lappend placements [lindex $counter_banks [expr {2 * $way + 1}]] [expr {$counter_left + $counter_pitch}]  $counter_y MY
    set counter_left [snap [expr {$counter_left + 2 * $counter_pitch + $macro_channel}] 0.054]
  }
}

# Placement
foreach {inst x y orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts $summary [format "%-20s %-10s %8.3f %8.3f %s" [[$inst getMaster] getName] $orientation $x $y [$inst getName]]
}

# -----------------------------------------------------------------------------
# Taps and channels
# -----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages keep the placer out of the channel in front of each pin edge
foreach {inst x y orientation} $placements {
  set box [$inst getBBox]
  set low  [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  if {$orientation eq "R0"} {
    set edge [expr {double([$box xMin]) / $dbu}]
    create_blockage -region [list [expr {$edge - $macro_channel}] $low $edge $high] -soft
  } else {
    set edge [expr {double([$box xMax]) / $dbu}]
    create_blockage -region [list $edge $low [expr {$edge + $macro_channel}] $high] -soft
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Ports of one group, in pattern order and by bit index within a pattern
proc group_ports {patterns placed} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name in $placed || $name in $ports} continue
      set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
      lappend matched [list $index $name]
    }
    foreach entry [lsort -integer -index 0 [lsort -index 1 $matched]] {
      lappend ports [lindex $entry 1]
    }
  }
  return $ports
}

# Pins spread evenly over their span of the edge, each on the nearest track
set tech    [$db getTech]
set inset   [expr {$pin_depth / 2}]
set placed  {}
foreach {edge from to patterns} $pin_groups {
  set ports [group_ports $patterns $placed]
  if {![llength $ports]} {
    error "pin group $patterns on the $edge edge matches no port"
  }
  set vertical [expr {$edge in {west east}}]
  set layer    [lindex $pin_layers [expr {$vertical ? 0 : 1}]]
  set grid     [$block findTrackGrid [$tech findLayer $layer]]
  set tracks   [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]
  set length   [expr {$vertical ? $die_height : $die_width}]
  set count    [llength $ports]
  for {set index 0} {$index < $count} {incr index} {
    set port     [lindex $ports $index]
    set position [expr {($from + ($to - $from) * ($index + 0.5) / $count) * $length}]
    set track [lindex $tracks [expr {int(round(($position * $dbu - [lindex $tracks 0]) /
                                               ([lindex $tracks 1] - [lindex $tracks 0])))}]]
    set along [expr {double($track) / $dbu}]
    switch $edge {
      west  { set location [list $inset $along];                          set size [list $pin_depth 0.024] }
      east  { set location [list [expr {$die_width - $inset}] $along];    set size [list $pin_depth 0.024] }
      north { set location [list $along [expr {$die_height - $inset}]];   set size [list 0.024 $pin_depth] }
      south { set location [list $along $inset];                          set size [list 0.024 $pin_depth] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed $port
  }
}

# Ports left out
set unplaced [lmap port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $placed} continue
  set name
}]
if {[llength $unplaced]} {
  error "ports with no pin group: $unplaced"
}

close $summary
write_db $out/$design.odb
