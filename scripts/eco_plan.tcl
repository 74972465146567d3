# =============================================================================
# eco_plan.tcl  Hold and transition misses under the ECO limits
# =============================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/repair.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(NUM_THREADS)
file mkdir $out

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "eco_plan.tcl times one corner a session, not '$corner'"
}
set sdc_file $::env(SDC_FILE)
set mode     [file rootname [file tail $sdc_file]]

#                     ps
set base_slew         120
set hold_bins         {-1e9 -10 -5 -2 0 2 5 10}
set budget            1500
set hold_margins      [lsort -unique -real [list 0 2 5 $hold_margin]]

# -----------------------------------------------------------------------------
# Libraries, database and parasitics
# -----------------------------------------------------------------------------

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

define_corners $corner
foreach lib [concat [liberty_files $corner] [macro_files lib]] {
  read_liberty -corner $corner $lib
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The SDC places its port delays from the registers' clock arrival, so the
# parasitics are read first, as sign-off does
read_spef -corner $corner $::env(SPEF_FILE)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Only the known STA-1062 of axi_clk may be printed, as in the flow
set clock_tree_built 1
sta::redirect_string_begin
set failed [catch { read_sdc $sdc_file } reason]
set messages [sta::redirect_string_end]
puts -nonewline $messages
regsub -all {[^\n]*STA-1062\] generated clock axi_clk [^\n]*\n?} $messages {} messages
if {$failed || [regexp {STA-\d+} $messages]} {
  error "$sdc_file does not read cleanly: $reason"
}

set summary [open $out/plan.txt w]
puts $summary "ECO plan, mode $mode, corner $corner"
puts $summary "database   $::env(INPUT_DB)"
puts $summary "parasitics $::env(SPEF_FILE)"
puts $summary "sdc        $sdc_file"
puts $summary ""

# -----------------------------------------------------------------------------
# Hold endpoints
# -----------------------------------------------------------------------------

# Every endpoint within the top bin, with its worst path. The path ends are
# freed by the next search, which a slack property also starts, so they are
# read out before anything else is asked.
set top [lindex $hold_bins end]
set found {}
foreach path_end [find_timing_paths -path_delay min -slack_max $top -group_path_count 1000000 -endpoint_path_count 1] {
  lappend found [list [$path_end pin] [sta::time_sta_ui [$path_end slack]] [get_full_name [[[$path_end path] start_path] pin]]]
}

set endpoints {}
foreach item $found {
  lassign $item pin slack start
  set net [$pin net]
  set driver ""
  foreach driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set driver "[get_full_name $driver_pin] ([get_name [[$driver_pin instance] cell]])"
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    set driver "[get_full_name $port] (port)"
  }
  lappend endpoints [dict create pin [get_full_name $pin] slack $slack start $start net [get_full_name $net] \
    driver $driver setup [get_property $pin slack_max]]
}

set failing_paths 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1000 \
                    -unique_paths_to_endpoint] {
  incr failing_paths
}

set failing [lsort -real -index 3 [lmap endpoint $endpoints {
  if {[dict get $endpoint slack] >= 0} continue
  set endpoint
}]]

puts $summary "1. Hold, uncertainty as in the SDC"
puts $summary ""
puts $summary [format "%-36s %8d" "paths with negative slack" $failing_paths]
puts $summary [format "%-36s %8d" "endpoints with negative slack" [llength $failing]]
set scene [sta::find_scene $corner]
puts $summary [format "%-36s %8.1f ps" "worst slack" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
puts $summary [format "%-36s %8.1f ps" "total negative slack" \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
puts $summary ""
puts $summary [format "%-20s %10s" "slack (ps)" "endpoints"]
for {set bin 0} {$bin < [llength $hold_bins] - 1} {incr bin} {
  set low  [lindex $hold_bins $bin]
  set high [lindex $hold_bins $bin+1]
  set count 0
  foreach endpoint $endpoints {
    set slack [dict get $endpoint slack]
    if {$slack >= $low && $slack < $high} {
      incr count
    }
  }
  set label [expr {$low < -1e6 ? "below $high" : "$low to $high"}]
  puts $summary [format "%-20s %10d" $label $count]
}
puts $summary ""

# -----------------------------------------------------------------------------
# Hold buffer delay
# -----------------------------------------------------------------------------

# The median delay of the hold buffers already in the database, at this corner
set delays {}
foreach inst [get_cells -quiet hold*] {
  set input  [get_pins -quiet [get_full_name $inst]/A]
  set output [get_pins -quiet [get_full_name $inst]/Y]
  if {$input eq "" || $output eq ""} continue
  set arrivals {}
  foreach pin [list $output $input $output $input] property {arrival_min_rise arrival_min_rise arrival_min_fall arrival_min_fall} {
    lappend arrivals [get_property $pin $property]
  }
  if {[lsearch -not -regexp $arrivals {^-?[\d.]+(e[-+]?\d+)?$}] >= 0} continue
  lassign $arrivals output_rise input_rise output_fall input_fall
  lappend delays [expr {($output_rise - $input_rise + $output_fall - $input_fall) / 2}]
}
if {![llength $delays]} {
  error "no hold buffer (hold*) in the database to measure a delay from"
}
set buffer_delay [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
puts $summary [format "%-36s %8.1f ps (median of %d)" "delay of one hold buffer" $buffer_delay [llength $delays]]
puts $summary ""

# -----------------------------------------------------------------------------
# Hold endpoints by fan-in
# -----------------------------------------------------------------------------

# Endpoints on one net share its driver, so one chain of delay cells at the
# driver serves them all. A chain has one cell for each buffer delay of the
# worst shortfall in the group.
proc hold_groups {endpoints margin} {
  set groups {}
  foreach endpoint $endpoints {
    set slack [dict get $endpoint slack]
    if {$slack >= $margin} continue
    set net [dict get $endpoint net]
    if {![dict exists $groups $net]} {
      dict set groups $net [dict create worst $slack count 0 driver [dict get $endpoint driver] \
        setup [dict get $endpoint setup]]
    }
    dict with groups $net {
      set worst [expr {min($worst, $slack)}]
      set setup [expr {min($setup, [dict get $endpoint setup])}]
      incr count
    }
  }
  return $groups
}

proc group_cells {groups margin delay} {
  set cells 0
  dict for {net group} $groups {
    incr cells [expr {max(1, int(ceil(($margin - [dict get $group worst]) / $delay)))}]
  }
  return $cells
}

set hold_file [open $out/hold.txt w]
puts $hold_file "Hold endpoints under $top ps of slack, mode $mode, corner $corner (ps)"
puts $hold_file ""
puts $hold_file [format "%-56s %8s %8s  %-44s %s" endpoint slack setup startpoint "driver of the endpoint net"]
foreach endpoint [lsort -real -index 3 $endpoints] {
  puts $hold_file [format "%-56s %8.2f %8.1f  %-44s %s" [dict get $endpoint pin] [dict get $endpoint slack] \
    [dict get $endpoint setup] [dict get $endpoint start] [dict get $endpoint driver]]
}
puts $hold_file ""

set groups [hold_groups $endpoints 0]
puts $hold_file "Endpoints with negative slack by the net into them"
puts $hold_file ""
puts $hold_file [format "%-40s %9s %8s %8s  %s" net endpoints worst setup driver]
dict for {net group} $groups {
  puts $hold_file [format "%-40s %9d %8.2f %8.1f  %s" $net [dict get $group count] [dict get $group worst] \
    [dict get $group setup] [dict get $group driver]]
}
puts $hold_file ""

# A startpoint that launches several failing paths can be resized or moved
# once for all of them
set starts {}
foreach endpoint $failing {
  dict lappend starts [dict get $endpoint start] [dict get $endpoint pin]
}
puts $hold_file "Startpoints of more than one failing endpoint"
puts $hold_file ""
dict for {start pins} $starts {
  if {[llength $pins] > 1} {
    puts $hold_file [format "%-56s %4d  %s" $start [llength $pins] [join $pins " "]]
  }
}
close $hold_file

puts $summary [format "%-12s %12s %10s %10s %14s" "margin (ps)" endpoints groups cells startpoints]
foreach margin $hold_margins {
  set groups [hold_groups $endpoints $margin]
  set count 0
  set launch {}
  foreach endpoint $endpoints {
    if {[dict get $endpoint slack] < $margin} {
      incr count
      dict set launch [dict get $endpoint start] 1
    }
  }
  set hold_cells($margin) [group_cells $groups $margin $buffer_delay]
  puts $summary [format "%-12s %12d %10d %10d %14d" $margin $count [dict size $groups] $hold_cells($margin) \
    [dict size $launch]]
}
puts $summary ""

# -----------------------------------------------------------------------------
# Transition
# -----------------------------------------------------------------------------

set file [open $sdc_file]
set sdc [read $file]
close $file
if {![regexp {\nset_max_transition (\S+) \[current_design\]} $sdc -> limit]} {
  error "$sdc_file sets no transition limit on the design"
}

# Pins over the limits as the timer reports them, grouped by net. Every line
# of the report must be read.
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 2
set report [sta::redirect_string_end]

set nets {}
set slew_pins 0
set base_pins 0
foreach line [split $report \n] {
  if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
  if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)$} $line -> name pin_limit slew slack]} {
    error "unread line in the transition report: $line"
  }
  incr slew_pins
  if {$slew > $base_slew} {
    incr base_pins
  }
  set net [[sta::find_pin $name] net]
  set net_name [get_full_name $net]
  if {![dict exists $nets $net_name]} {
    dict set nets $net_name [dict create net $net worst 0 pins 0 base 0]
  }
  dict with nets $net_name {
    set worst [expr {max($worst, $slew)}]
    incr pins
    if {$slew > $base_slew} {
      incr base
    }
  }
}

# A net whose driver pin is over the limit needs a stronger driver, and one
# that is over only at its far loads needs its wire split by a buffer. The
# clock tree is frozen, so clock nets get no cell.
set slew_file [open $out/slew.txt w]
puts $slew_file "Nets with pins over the transition limit, mode $mode, corner $corner"
puts $slew_file ""
puts $slew_file [format "%-36s %-6s %8s %8s %7s %8s %8s %8s  %-7s %s" net kind "> $limit" "> $base_slew" fanout "span um" \
  "worst ps" "drive ps" fix driver]
set slew_cells 0
set clock_nets 0
foreach net_name [lsort [dict keys $nets]] {
  set entry [dict get $nets $net_name]
  set net   [dict get $entry net]
  set driver ""
  set driver_slew 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set driver "[get_full_name $pin] ([get_name [[$pin instance] cell]])"
    set driver_slew [get_property $pin slew_max]
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    set driver "[get_full_name $port] (port)"
    set driver_slew [get_property $port slew_max]
  }
  set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
                    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]

  set db_net [sta::sta_to_db_net $net]
  set xs {}
  set ys {}
  foreach term [concat [$db_net getITerms] [$db_net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set span [expr {(double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]

  set worst [dict get $entry worst]
  if {[$db_net getSigType] eq "CLOCK"} {
    set kind  clock
    set fix   route
    set cells 0
    incr clock_nets
  } else {
    set kind  signal
    set fix   [expr {$driver_slew > $limit ? "resize" : "buffer"}]
    set cells [expr {$worst > $base_slew ? 2 : 1}]
  }
  incr slew_cells $cells
  puts $slew_file [format "%-36s %-6s %8d %8d %7d %8.1f %8.1f %8.1f  %-7s %s" $net_name $kind [dict get $entry pins] \
    [dict get $entry base] $fanout $span $worst $driver_slew $fix $driver]
}
close $slew_file

puts $summary "2. Transition, limit $limit ps"
puts $summary ""
puts $summary [format "%-36s %8d" "pins over $limit ps" $slew_pins]
puts $summary [format "%-36s %8d" "pins over $base_slew ps" $base_pins]
puts $summary [format "%-36s %8d" "nets with a pin over $limit ps" [dict size $nets]]
puts $summary [format "%-36s %8d" "of which clock nets" $clock_nets]
puts $summary ""

# -----------------------------------------------------------------------------
# Estimate
# -----------------------------------------------------------------------------

# A signal net takes one resize or buffer, or two where a pin is over the
# base limit. A hold group takes its chain of delay cells.
puts $summary "3. Cells added or resized, against $budget"
puts $summary ""
puts $summary [format "%-36s %8d" "transition, signal nets" $slew_cells]
puts $summary ""
puts $summary [format "%-12s %12s %10s" "margin (ps)" "hold cells" total]
foreach margin $hold_margins {
  puts $summary [format "%-12s %12d %10d" $margin $hold_cells($margin) [expr {$slew_cells + $hold_cells($margin)}]]
}
close $summary
