# =============================================================================
# check_floorplan.tcl  Floorplan and scan targets on a placed database
# =============================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
foreach group {kit floorplan place} {
  source $flow_dir/settings/$group.tcl
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc verdict {item passed detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set target_utilization 54.0
set utilization_band   3.0
set target_aspect      1.5
set min_channel        12.0
set chain_count        16
set chain_limit        1000
set lowest_layer       M2
set highest_layer      M7
set macro_orients      {R0 MY MX R180}

#                      edge   ports
set expected_sides {
                       west   {req_*}
                       east   {rsp_*}
                       north  {lrn_* s_axi_* clk axi_clk rst_n axi_rst_n}
                       south  {scan_*}
}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect_ratio [expr {abs($aspect - $target_aspect) < 0.005}] [format "die %.2f x %.2f um, %.3f" \
  [microns [$die dx]] [microns [$die dy]] $aspect]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set measured [expr {100 * $area / [microns [$core dx]] / [microns [$core dy]]}]
verdict utilization [expr {abs($measured - $target_utilization) <= $utilization_band}] \
  [format "%.1f %% of the core, %.0f +- %.0f allowed" $measured $target_utilization $utilization_band]
verdict outline_settings [expr {abs(100 * $utilization - $target_utilization) < 1e-6
                                && abs($aspect_ratio - $target_aspect) < 1e-6}] \
  "flow plans [expr {100 * $utilization}] % at $aspect_ratio:1"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == 12}] "[llength $macros] macros"

foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  verdict orientation [expr {$orient in $macro_orients}] "$name $orient"

  set x [expr {[microns [$box xMin]] - [microns [$core xMin]]}]
  set y [expr {[microns [$box yMin]] - [microns [$core yMin]]}]
  set on_grid [expr {abs($x / $site_width - round($x / $site_width)) < 1e-3
                     && abs($y / $row_height - round($y / $row_height)) < 1e-3}]
  set inside  [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                     && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set apart 1
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set apart 0
    }
  }
  verdict placement [expr {$on_grid && $inside && $apart && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    [format "%s at %.3f %.3f, %s%s" $name [microns [$box xMin]] [microns [$box yMin]] [$inst getPlacementStatus] \
      [expr {$apart ? "" : ", overlapping"}]]

  # Pin edge from the first signal pin, then the channel in front of it
  set pin_box ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      break
    }
  }
  set west [expr {abs([$pin_box xMin] - [$box xMin]) < abs([$pin_box xMax] - [$box xMax])}]
  set channel_low  [expr {$west ? [$box xMin] - round($min_channel * $dbu) : [$box xMax]}]
  set channel_high [expr {$west ? [$box xMin] : [$box xMax] + round($min_channel * $dbu)}]
  set clear [expr {$channel_low >= [$core xMin] && $channel_high <= [$core xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $channel_high && [$other_box xMax] > $channel_low
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set clear 0
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$keep xMin] <= $channel_low && [$keep xMax] >= $channel_high
        && [$keep yMin] <= [$box yMin] && [$keep yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  verdict channel [expr {$clear && $covered}] [format "%s %s pins, %.0f um clear %s" $name \
    [expr {$west ? "west" : "east"}] $min_channel [expr {$covered ? "and blocked" : "but no blockage"}]]
}

# -----------------------------------------------------------------------------
# Pins and routing layers
# -----------------------------------------------------------------------------

set layer_order [lmap layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  $layer getName
}]
set lowest  [lsearch $layer_order $lowest_layer]
set highest [lsearch $layer_order $highest_layer]
verdict layer_setting [expr {$signal_layers eq [list $lowest_layer $highest_layer]}] "flow routes on $signal_layers"

set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {edge patterns} $expected_sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    puts "     $name has no pin"
    incr misplaced
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set found [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east"
                 : [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
  set level [lsearch $layer_order $layer]
  if {$found ne $side || $level < $lowest || $level > $highest} {
    puts "     $name on the $found edge on $layer, expected $side on $lowest_layer to $highest_layer"
    incr misplaced
  }
}
verdict pin_sides [expr {$misplaced == 0}] "$misplaced of [llength [$block getBTerms]] ports misplaced"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Follow a net through buffers to the scan inputs and ports it reaches
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}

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
  return "none"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}

set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set loads [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? {} : [scan_loads [$bterm getNet]]}]
  set length 0
  set clocks {}
  set end    ""
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop" && $length <= $scan_flops} {
    set inst [lindex $loads 0 1]
    incr length
    lappend clocks [clock_root [[$inst findITerm CLK] getNet]]
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  if {[llength $loads] == 1 && [lindex $loads 0 0] eq "port"} {
    set end [lindex $loads 0 1]
  }
  set clocks [lsort -unique $clocks]
  incr chained $length
  verdict scan_chain [expr {$end eq "scan_out\[$chain\]" && $length > 0 && $length <= $chain_limit
                            && [llength $clocks] == 1}] \
    "scan_in\[$chain\] to [expr {$end eq "" ? "no port" : $end}], $length flops on $clocks"
}
verdict scan_coverage [expr {$chained == $scan_flops && $scan_flops > 0}] "$chained of $scan_flops scan flops in chains"

if {$failures} {
  error "$failures floorplan or scan checks failed"
}
puts "all floorplan and scan checks passed"
