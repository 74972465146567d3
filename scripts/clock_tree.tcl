# =============================================================================
# clock_tree.tcl  Insertion delay, skew and transition of the clock trees
# =============================================================================

proc fail {reason} {
  puts "FAIL clock_tree $reason"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach name {CHECK_DB CHECK_SPEF CORNERS STAGE_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name not set"
  }
}
set database $::env(CHECK_DB)
set spef     $::env(CHECK_SPEF)
set corner   $::env(CORNERS)
set clocks   [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : "clk axi_clk"}]
set table_corners [expr {[info exists ::env(TABLE_CORNERS)] ? $::env(TABLE_CORNERS) : $corner}]

# With several corners loaded, the latency of axi_clk mixes corners
if {[llength $corner] != 1} {
  fail "one corner a session, not $corner"
}
if {![file isfile $database]} {
  fail "database $database not found"
}
if {![file isfile $spef] || [file size $spef] == 0} {
  fail "parasitics $spef not found"
}
if {![llength $clocks]} {
  fail "no clock named"
}

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

set clock_tree_built 1
set ::env(INPUT_DB) $database
if {[catch {source [file join [file dirname [info script]] .. flow open.tcl]} reason]} {
  fail "session not opened: $reason"
}
file mkdir $out
set block [ord::get_db_block]

sta::redirect_string_begin
set failed [catch {read_spef -corner $corner $spef} reason]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed || [regexp {[A-Z]+-\d+} $messages]} {
  fail "parasitics $spef do not read cleanly: $reason"
}

# Arrivals are taken without the 5% OCV derates, so that skew and the gap
# between the trees are the trees' own and early and late agree
unset_timing_derate

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# Each tree is walked from its port through buffers, inverters and clock
# gates. A buffer or inverter with a free output is a dummy load of the tree
# builder. Every sink keeps the cells above it, and every cell its level
# (the cells driven by the port net are level 1).
set kinds {}
foreach clock_name $clocks {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    fail "clock $clock_name not in the constraints"
  }
  set sources [get_property $clock sources]
  set port    [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {[llength $sources] != 1 || $port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "clock $clock_name does not come from one connected port"
  }

  set port_net($clock_name) [$port getNet]
  set sinks($clock_name)  {}
  set cells($clock_name)  {}
  set drivers($clock_name) [list [get_full_name [lindex $sources 0]]]
  set tree_pins {}
  set dummies 0
  set dummy_cells($clock_name) {}
  set queue [list [list [$port getNet] {}]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net path
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        fail "pin [$inst getName]/[[$iterm getMTerm] getName] not found by the timer"
      }
      lappend tree_pins $pin
      if {[$iterm isOutputSignal]} continue

      set type [$master getName]
      if {![dict exists $kinds $type]} {
        set library_cell [lindex [get_lib_cells -quiet */$type] 0]
        if {[$master isBlock]} {
          dict set kinds $type macro
        } elseif {[string match ICG* $type]} {
          dict set kinds $type gate
        } elseif {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
          dict set kinds $type buffer
        } elseif {[$master isSequential]} {
          dict set kinds $type register
        } else {
          dict set kinds $type other
        }
      }
      set kind [dict get $kinds $type]

      if {$kind in {buffer gate}} {
        set output ""
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            set output $candidate
          }
        }
        if {$output eq ""} {
          incr dummies
          lappend dummy_cells($clock_name) [list [$inst getName] [expr {[llength $path] + 1}]]
          continue
        }
        lappend drivers($clock_name) [get_full_name [get_pins [$inst getName]/[[$output getMTerm] getName]]]
        lappend cells($clock_name) [list [$inst getName] $kind [$output getNet] [expr {[llength $path] + 1}]]
        lappend queue [list [$output getNet] [concat $path [list [list [$inst getName] $kind]]]]
      } else {
        if {$kind eq "register" && ![get_property $pin is_register_clock]} {
          set kind other
        }
        lappend sinks($clock_name) [list [get_full_name $pin] $kind $path $pin]
      }
    }
  }
  set dummy_loads($clock_name) $dummies

  # Tree transition
  set worst_slew 0.0
  set worst_pin  ""
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin  [get_full_name $pin]
    }
  }
  set tree_slew($clock_name) [list $worst_slew $worst_pin]
}

# -----------------------------------------------------------------------------
# Coverage and parasitics
# -----------------------------------------------------------------------------

foreach clock_name $clocks {
  set registers 0
  foreach sink $sinks($clock_name) {
    set traced([lindex $sink 0]) 1
    if {[lindex $sink 1] eq "register"} {
      incr registers
    }
  }
  if {$registers == 0} {
    fail "no register sinks found for clock $clock_name"
  }
  set missing {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {![info exists traced([get_full_name $pin])]} {
      lappend missing [get_full_name $pin]
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] clock pins of $clock_name are not reached through buffers and gates, first [lrange $missing 0 4]"
  }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || $line eq ""} continue
  if {![regexp {^ (\S+)$} $line -> name]} {
    fail "unparsed annotation line: $line"
  }
  set unannotated($name) 1
}
foreach clock_name $clocks {
  foreach name $drivers($clock_name) {
    if {[info exists unannotated($name)]} {
      fail "clock net of $name on $clock_name has no parasitics from $spef"
    }
  }
}

# -----------------------------------------------------------------------------
# Arrivals and sink transition
# -----------------------------------------------------------------------------

proc statistics {values} {
  if {![llength $values]} {
    return {0 - - - -}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $minimum [expr {$sum / [llength $values]}] $maximum [expr {$maximum - $minimum}]]
}

# Reports go to the log a line at a time, because a single write of more
# than 4 kB to the session's standard output comes out with a few bytes
# repeated at each 4 kB boundary
proc show {name} {
  set file [open $name]
  foreach line [split [string trimright [read $file] \n] \n] {
    puts $line
  }
  close $file
}

proc value {number} {
  if {[string is integer -strict $number]} {
    return $number
  }
  if {[string is double -strict $number]} {
    return [format %.1f $number]
  }
  return $number
}

foreach clock_name $clocks {
  foreach sink $sinks($clock_name) {
    lassign $sink name kind path pin
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "sink $name has no arrival of $clock_name"
    }
    if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] $clock_name] < 0} {
      fail "sink $name is not clocked by $clock_name"
    }
    set arrival_of($name) $arrival
    set slew_of($name)    [get_property $pin slew_max]
  }
}

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# Pairs of a register on one clock and a register on the other that it
# launches into, found from the endpoints of the paths between the clocks
# and the registers in their fan-in
set crossings {}
if {[llength $clocks] == 2} {
  foreach {launch capture} [concat $clocks [lreverse $clocks]] {
    set launching {}
    foreach sink $sinks($launch) {
      dict set launching [lindex $sink 0] 1
    }
    set ends {}
    foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      lappend ends [$end pin] [get_full_name [[$end target_clk_path] pin]]
    }
    set pairs {}
    foreach {data clock_pin} $ends {
      if {![info exists arrival_of($clock_pin)]} continue
      foreach start [get_fanin -to $data -startpoints_only -flat] {
        set start [get_full_name $start]
        if {[dict exists $launching $start]} {
          dict set pairs [list $start $clock_pin] [expr {$arrival_of($clock_pin) - $arrival_of($start)}]
        }
      }
    }
    if {![dict size $pairs]} {
      fail "no register on $capture captures data launched by a register on $launch"
    }
    dict set crossings $capture $launch $pairs
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $out/clock_tree_$corner.txt w]
puts $report "Clock trees at $corner"
puts $report ""
puts $report [format "%-12s %s" Database $database]
puts $report [format "%-12s %s" Parasitics $spef]
puts $report [format "%-12s %s" Arrivals "rising edge from the ideal clock edge at the port, propagated, without OCV derates (ps)"]

set summary_rows {}
foreach clock_name $clocks {
  set rule [string repeat - 77]
  puts $report "\n$rule\n$clock_name\n$rule"

  # Sinks by kind
  set by_kind {}
  foreach sink $sinks($clock_name) {
    lassign $sink name kind
    dict lappend by_kind $kind $name
  }
  puts $report "\nInsertion delay and transition at the sinks"
  puts $report [format "%-18s %6s %8s %8s %8s %8s %9s %9s" sinks count minimum mean maximum skew "slew max" "slew mean"]
  foreach {kind label} {register registers macro "SRAM clock pins" other "other pins"} {
    set names [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : {}}]
    if {![llength $names] && $kind eq "other"} continue
    set figures [statistics [lmap name $names { set arrival_of($name) }]]
    set slews   [statistics [lmap name $names { set slew_of($name) }]]
    puts $report [format "%-18s %6d %8s %8s %8s %8s %9s %9s" $label {*}[lmap figure $figures { value $figure }] \
      [value [lindex $slews 3]] [value [lindex $slews 2]]]
    set figure_of($kind) $figures
    set slew_figure_of($kind) $slews
  }
  if {[dict exists $by_kind other]} {
    puts $report "Other pins: [lrange [dict get $by_kind other] 0 9]"
  }

  # Registers by gate
  set branches {}
  set deepest_levels -1
  foreach sink $sinks($clock_name) {
    lassign $sink name kind path
    if {$kind ne "register"} continue
    set gate    ungated
    set above   0
    set below   0
    set buffers 0
    foreach cell $path {
      lassign $cell cell_name cell_kind
      if {$cell_kind eq "gate"} {
        set gate  $cell_name
        set above $buffers
        set below 0
      } else {
        incr buffers
        incr below
      }
    }
    if {$gate eq "ungated"} {
      set above -
    }
    dict lappend branches $gate [list $name $above $below]
    if {$buffers > $deepest_levels} {
      set deepest_levels $buffers
      set deepest_name   $name
    }
  }
  puts $report "\nRegisters by clock gate"
  puts $report [format "%-32s %6s %6s %6s %7s %8s %8s %8s %7s %6s" gate count above below clocked minimum mean maximum skew slew]
  foreach gate [lsort [dict keys $branches]] {
    set members [dict get $branches $gate]
    set figures [statistics [lmap member $members { set arrival_of([lindex $member 0]) }]]
    set slews   [statistics [lmap member $members { set slew_of([lindex $member 0]) }]]
    set depths  [lsort -integer -unique [lmap member $members { lindex $member 2 }]]
    set clocked -
    if {$gate ne "ungated"} {
      set clocked [value [get_property [get_pins $gate/CLK] arrival_max_rise]]
    }
    puts $report [format "%-32s %6d %6s %6s %7s %8s %8s %8s %7s %6s" $gate [lindex $figures 0] \
      [lindex $members 0 1] [join [lsort -integer -unique [list [lindex $depths 0] [lindex $depths end]]] -] \
      $clocked {*}[lmap figure [lrange $figures 1 4] { value $figure }] [value [lindex $slews 3]]]
  }
  puts $report "Above counts the buffers from the port to the gate, below those from the gate (or the port)"
  puts $report "to the registers. Clocked is the arrival at the gate's clock pin, slew the largest at the registers."

  # Tree size and depth
  lassign $tree_slew($clock_name) worst_slew worst_pin
  puts $report ""
  puts $report [format "%-34s %d" "Buffers and inverters" [llength [lsearch -all -index 1 $cells($clock_name) buffer]]]
  puts $report [format "%-34s %d" "Clock gates" [llength [lsearch -all -index 1 $cells($clock_name) gate]]]
  puts $report [format "%-34s %d" "Dummy loads" $dummy_loads($clock_name)]
  puts $report [format "%-34s %d, at %s" "Buffer levels to deepest register" $deepest_levels $deepest_name]
  puts $report [format "%-34s %s ps, at %s" "Largest transition on the tree" [value $worst_slew] $worst_pin]

  # SRAM clock pins
  # A chain buffer drives one cell or only macro pins. The tap is the
  # branch that the chain leaves, and the deepest branch is the deepest
  # buffer under the same gate or port that drives no register.
  if {[dict exists $by_kind macro]} {
    foreach cell $cells($clock_name) {
      lassign $cell cell_name cell_kind net
      set loads     0
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set load_master [[$iterm getInst] getMaster]
          if {![$load_master isBlock]} {
            incr loads
          }
          if {![$load_master isBlock] && [$load_master isSequential] && ![string match ICG* [$load_master getName]]} {
            incr registers
          }
        }
      }
      set is_chain($cell_name)  [expr {$cell_kind eq "buffer" && $registers == 0 && $loads <= 1}]
      set is_branch($cell_name) [expr {$cell_kind eq "buffer" && $registers == 0}]
    }
    set deepest_branch {}
    foreach sink $sinks($clock_name) {
      lassign $sink name kind path
      if {$kind ne "register"} continue
      set root  port
      set level 0
      foreach cell $path {
        lassign $cell cell_name cell_kind
        if {$cell_kind eq "gate"} {
          set root  $cell_name
          set level 0
        } else {
          incr level
          if {$is_branch($cell_name) && !$is_chain($cell_name)} {
            if {![dict exists $deepest_branch $root] || [dict get $deepest_branch $root] < $level} {
              dict set deepest_branch $root $level
            }
          }
        }
      }
    }
    puts $report "\nSRAM clock pins"
    puts $report [format "%-52s %8s %6s %-20s %4s %6s %7s" pin arrival slew root tap chain deepest]
    foreach name [lsort [dict get $by_kind macro]] {
      set path [lindex $sinks($clock_name) [lsearch -exact -index 0 $sinks($clock_name) $name] 2]
      set root  port
      set level 0
      set tap   0
      set links 0
      foreach cell $path {
        lassign $cell cell_name cell_kind
        if {$cell_kind eq "gate"} {
          set root  $cell_name
          set level 0
          set tap   0
          set links 0
        } elseif {$is_chain($cell_name)} {
          incr level
          incr links
        } else {
          incr level
          set tap   $level
          set links 0
        }
      }
      set deepest [expr {[dict exists $deepest_branch $root] ? [dict get $deepest_branch $root] : "-"}]
      puts $report [format "%-52s %8s %6s %-20s %4d %6d %7s" $name [value $arrival_of($name)] [value $slew_of($name)] \
        $root $tap $links $deepest]
    }
    puts $report "Tap is the level below the root of the branch that the chain leaves, chain the count of its"
    puts $report "buffers, and deepest the level of the deepest branch under the same root."
  }

  # Summary rows
  lassign $figure_of(register) count minimum mean maximum spread
  dict lappend summary_rows "register sinks"               $count
  dict lappend summary_rows "register insertion minimum"   [value $minimum]
  dict lappend summary_rows "register insertion mean"      [value $mean]
  dict lappend summary_rows "register insertion maximum"   [value $maximum]
  dict lappend summary_rows "register skew"                [value $spread]
  dict lappend summary_rows "register slew maximum"        [value [lindex $slew_figure_of(register) 3]]
  dict lappend summary_rows "register slew mean"           [value [lindex $slew_figure_of(register) 2]]
  lassign $figure_of(macro) count minimum mean maximum
  dict lappend summary_rows "SRAM clock pins"              $count
  dict lappend summary_rows "SRAM insertion minimum"       [value $minimum]
  dict lappend summary_rows "SRAM insertion mean"          [value $mean]
  dict lappend summary_rows "SRAM insertion maximum"       [value $maximum]
  dict lappend summary_rows "SRAM slew maximum"            [value [lindex $slew_figure_of(macro) 3]]
  dict lappend summary_rows "tree transition maximum"      [value $worst_slew]
  dict lappend summary_rows "buffer levels to deepest"     $deepest_levels
  unset figure_of slew_figure_of
}

# Crossing table
if {[dict size $crossings]} {
  set rule [string repeat - 77]
  puts $report "\n$rule\nCrossings\n$rule"
  puts $report "\nArrival at the launching and the capturing register of every pair, and capture less launch"
  set columns "%-8s %-8s %6s %10s %10s %8s %8s %8s %8s %8s %8s %8s"
  puts $report [format $columns launch capture pairs launching capturing launch launch capture capture gap gap gap]
  puts $report [format $columns "" "" "" registers registers minimum maximum minimum maximum minimum mean maximum]
  foreach clock_name $clocks {
    dict for {launch pairs} [dict get $crossings $clock_name] {
      set starts {}
      set ends   {}
      dict for {pair gap} $pairs {
        dict set starts [lindex $pair 0] 1
        dict set ends   [lindex $pair 1] 1
      }
      set launches [statistics [lmap name [dict keys $starts] { set arrival_of($name) }]]
      set captures [statistics [lmap name [dict keys $ends] { set arrival_of($name) }]]
      set gaps     [statistics [dict values $pairs]]
      puts $report [format $columns $launch $clock_name \
        [dict size $pairs] [dict size $starts] [dict size $ends] \
        [value [lindex $launches 1]] [value [lindex $launches 3]] [value [lindex $captures 1]] [value [lindex $captures 3]] \
        [value [lindex $gaps 1]] [value [lindex $gaps 2]] [value [lindex $gaps 3]]]
      set ordered [lsort -real -stride 2 -index 1 $pairs]
      set crossing_figure($clock_name) [list [dict size $pairs] [lindex $gaps 1] [lindex $gaps 3]]
      set extremes($clock_name) [list [lrange $ordered 0 1] [lrange $ordered end-1 end]]
    }
  }
  puts $report "\nPairs at the smallest and the largest gap"
  foreach clock_name $clocks {
    foreach extreme $extremes($clock_name) {
      lassign $extreme pair gap
      lassign $pair start end
      puts $report [format "%8s  %s (%s) to %s (%s)" [value $gap] $start [value $arrival_of($start)] \
        $end [value $arrival_of($end)]]
    }
  }
  foreach clock_name $clocks {
    lassign $crossing_figure($clock_name) count minimum maximum
    dict lappend summary_rows "crossing pairs captured"        $count
    dict lappend summary_rows "crossing gap minimum"           [value $minimum]
    dict lappend summary_rows "crossing gap maximum"           [value $maximum]
  }
}

# Summary for the combined table
set label_width 32
puts $report "\nSummary"
puts $report [format "%-${label_width}s[string repeat { %10s} [llength $clocks]]" item {*}$clocks]
dict for {label values} $summary_rows {
  puts $report [format "%-${label_width}s[string repeat { %10s} [llength $values]]" $label {*}$values]
}
close $report
show $out/clock_tree_$corner.txt

# -----------------------------------------------------------------------------
# Tree structure
# -----------------------------------------------------------------------------

# The structure does not change with the corner, so only the session of the
# first corner writes it
if {$corner eq [lindex $table_corners 0]} {
  set dbu [$block getDbUnitsPerMicron]
  set structure [open $out/clock_tree_structure.txt w]
  puts $structure "Clock tree structure of $database"

  foreach clock_name $clocks {
    set rule [string repeat - 77]
    puts $structure "\n$rule\n$clock_name\n$rule"

    # Cells by master
    set tree_cells {}
    foreach cell $cells($clock_name) {
      lassign $cell cell_name cell_kind
      lappend tree_cells [list $cell_name $cell_kind]
    }
    foreach cell $dummy_cells($clock_name) {
      lappend tree_cells [list [lindex $cell 0] dummy]
    }
    set by_master {}
    foreach cell $tree_cells {
      lassign $cell cell_name cell_kind
      set master [[$block findInst $cell_name] getMaster]
      set type   [$master getName]
      if {$cell_kind eq "buffer"} {
        set library_cell [lindex [get_lib_cells -quiet */$type] 0]
        if {$library_cell eq ""} {
          fail "cell $type of $cell_name not in the libraries"
        }
        set cell_kind [expr {[get_property $library_cell is_inverter] ? "inverter" : "buffer"}]
      } elseif {$cell_kind eq "gate"} {
        set cell_kind "clock gate"
      } else {
        set cell_kind "dummy load"
      }
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      set key [list $cell_kind $type]
      lassign [expr {[dict exists $by_master $key] ? [dict get $by_master $key] : {0 0.0}}] count total
      dict set by_master $key [list [expr {$count + 1}] [expr {$total + $area}]]
    }
    puts $structure "\nTree cells by master"
    puts $structure [format "%-12s %-26s %6s %10s" kind master count "area um2"]
    set cell_count 0
    set cell_area  0.0
    foreach cell_kind {buffer inverter "clock gate" "dummy load"} {
      foreach key [lsort [dict keys $by_master]] {
        if {[lindex $key 0] ne $cell_kind} continue
        lassign [dict get $by_master $key] count area
        puts $structure [format "%-12s %-26s %6d %10.2f" $cell_kind [lindex $key 1] $count $area]
        incr cell_count $count
        set cell_area [expr {$cell_area + $area}]
      }
    }
    puts $structure [format "%-12s %-26s %6d %10.2f" total "" $cell_count $cell_area]
    set chain_buffers [llength [lsearch -all -glob -index 0 $cells($clock_name) sram_clkbuf_*]]
    puts $structure "The buffers include $chain_buffers of the SRAM clock chains (sram_clkbuf_*)."

    # Registers on each net and their levels
    set net_of(port) $port_net($clock_name)
    foreach cell $cells($clock_name) {
      lassign $cell cell_name cell_kind net
      set net_of($cell_name) $net
    }
    set registers_on {}
    set depths {}
    foreach sink $sinks($clock_name) {
      lassign $sink name kind path
      if {$kind ne "register"} continue
      set driver [expr {[llength $path] ? [lindex $path end 0] : "port"}]
      dict incr registers_on [$net_of($driver) getName]
      lappend depths [list [llength $path] $name]
    }

    # Cells by level
    # Level 0 is the port, and its fanout that of the port net
    set levels [dict create 0 [list 0 0 0 [list $port_net($clock_name)]]]
    foreach cell $cells($clock_name) {
      lassign $cell cell_name cell_kind net level
      lassign [expr {[dict exists $levels $level] ? [dict get $levels $level] : {0 0 0 {}}}] count gates dummies nets
      incr count
      if {$cell_kind eq "gate"} {
        incr gates
      }
      lappend nets $net
      dict set levels $level [list $count $gates $dummies $nets]
    }
    foreach cell $dummy_cells($clock_name) {
      set level [lindex $cell 1]
      lassign [expr {[dict exists $levels $level] ? [dict get $levels $level] : {0 0 0 {}}}] count gates dummies nets
      dict set levels $level [list $count $gates [expr {$dummies + 1}] $nets]
    }
    puts $structure "\nCells by level"
    set columns "%-6s %6s %6s %6s %7s %7s %6s %9s %9s"
    puts $structure [format $columns level cells gates dummy fanout fanout leaf registers registers]
    puts $structure [format $columns "" "" "" loads mean maximum nets mean maximum]
    set all_leaves {}
    foreach level [lsort -integer [dict keys $levels]] {
      lassign [dict get $levels $level] count gates dummies nets
      set fanouts {}
      set leaves  {}
      foreach net $nets {
        set fanout 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr fanout
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            incr fanout
          }
        }
        lappend fanouts $fanout
        if {[dict exists $registers_on [$net getName]]} {
          lappend leaves [dict get $registers_on [$net getName]]
        }
      }
      lappend all_leaves {*}$leaves
      set fanout_figures [statistics $fanouts]
      set leaf_figures   [statistics $leaves]
      if {$level == 0} {
        lassign {port - - -} level count gates dummies
      }
      puts $structure [format $columns $level $count $gates $dummies \
        [value [lindex $fanout_figures 2]] [lindex $fanout_figures 3] \
        [llength $leaves] [value [lindex $leaf_figures 2]] [lindex $leaf_figures 3]]
    }
    set leaf_figures [statistics $all_leaves]
    puts $structure [format $columns all [llength $cells($clock_name)] "" "" "" "" \
      [llength $all_leaves] [value [lindex $leaf_figures 2]] [lindex $leaf_figures 3]]
    puts $structure "Cells counts the buffers, inverters and clock gates that drive a net, gates those of them"
    puts $structure "that are clock gates, and dummy loads those on the level's input nets. Fanout counts the"
    puts $structure "sink pins on the output nets, and a leaf net is one that drives a register."

    # Levels to the registers
    set depth_figures [statistics [lmap depth $depths { lindex $depth 0 }]]
    set deepest [lindex [lsort -integer -decreasing -index 0 $depths] 0]
    puts $structure ""
    puts $structure [format "%-34s %d, at %s" "Levels to the deepest register" {*}$deepest]
    puts $structure [format "%-34s %s" "Levels to the registers, mean" [value [lindex $depth_figures 2]]]
    puts $structure "Levels count the buffers, inverters and clock gates from the port to the register."

    # Routed wire by layer
    # Each path of a wire is a series of points on one layer, and a via moves
    # the path to the via's other layer at the last point
    set tree_nets [concat [list $port_net($clock_name)] [lmap cell $cells($clock_name) { lindex $cell 2 }]]
    set length_on {}
    set unrouted 0
    set decoder [odb::dbWireDecoder]
    set path_codes  [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                       $odb::dbWireDecoder_VWIRE]
    set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
    set other_codes [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_RECT \
                       $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]
    foreach net $tree_nets {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        incr unrouted
        continue
      }
      $decoder begin $wire
      set last   {}
      set routed 0
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $path_codes} {
          set last {}
        } elseif {$opcode in $point_codes} {
          set point [lrange [$decoder getPoint] 0 1]
          if {[llength $last]} {
            set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            dict incr length_on [[$decoder getLayer] getName] $length
            set routed 1
          }
          set last $point
        } elseif {$opcode ni $other_codes} {
          fail "unparsed wire code $opcode on net [$net getName]"
        }
      }
      if {!$routed} {
        incr unrouted
      }
    }
    set routing_layers [lmap layer [[$block getTech] getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      $layer getName
    }]
    puts $structure "\nRouted wire by layer"
    puts $structure [format "%-8s %12s" layer "length um"]
    set total 0
    foreach layer_name $routing_layers {
      if {![dict exists $length_on $layer_name]} continue
      puts $structure [format "%-8s %12.1f" $layer_name [expr {double([dict get $length_on $layer_name]) / $dbu}]]
      incr total [dict get $length_on $layer_name]
    }
    puts $structure [format "%-8s %12.1f" total [expr {double($total) / $dbu}]]
    puts $structure "Tree nets [llength $tree_nets], nets without wire $unrouted"
    unset net_of
  }
  close $structure
  show $out/clock_tree_structure.txt
}

# -----------------------------------------------------------------------------
# Combined table
# -----------------------------------------------------------------------------

# The session of the last corner joins the summaries of all corners
if {$corner eq [lindex $table_corners end]} {
  foreach table_corner $table_corners {
    set name $out/clock_tree_$table_corner.txt
    if {![file isfile $name]} {
      fail "report $name of corner $table_corner not found"
    }
    set file [open $name]
    set lines [split [read $file] \n]
    close $file
    if {[lsearch -exact $lines [format "%-12s %s" Database $database]] < 0} {
      fail "$name was written for another database"
    }
    set start [lsearch -exact $lines Summary]
    if {$start < 0} {
      fail "$name has no summary"
    }
    set header [lrange [lindex $lines $start+1] 1 end]
    if {$header ne $clocks} {
      fail "$name has clocks $header, not $clocks"
    }
    foreach line [lrange $lines $start+2 end] {
      if {$line eq ""} continue
      set label [string trimright [string range $line 0 $label_width-1]]
      set values [string range $line $label_width end]
      if {![dict exists $summary_rows $label] || [llength $values] != [llength $clocks]} {
        fail "unparsed summary line in $name: $line"
      }
      foreach clock_name $clocks figure $values {
        set joined($label,$clock_name,$table_corner) $figure
      }
    }
  }

  set table [open $out/clock_tree.txt w]
  puts $table "Clock trees of $database (ps)"
  puts $table ""
  set heading [format "%-${label_width}s" ""]
  set columns [format "%-${label_width}s" item]
  foreach clock_name $clocks {
    append heading [format " %[expr {9 * [llength $table_corners] - 1}]s" $clock_name]
    foreach table_corner $table_corners {
      append columns [format " %8s" $table_corner]
    }
  }
  puts $table [string trimright $heading]
  puts $table $columns
  foreach label [dict keys $summary_rows] {
    set line [format "%-${label_width}s" $label]
    foreach clock_name $clocks {
      foreach table_corner $table_corners {
        if {![info exists joined($label,$clock_name,$table_corner)]} {
          fail "no $label for $clock_name at $table_corner"
        }
        append line [format " %8s" $joined($label,$clock_name,$table_corner)]
      }
    }
    puts $table $line
  }
  close $table
  show $out/clock_tree.txt
}

puts "clock_tree $corner reported for [join $clocks {, }] in $out"
