# =============================================================================
# grade_baseline.tcl  Failing endpoints of a routed database, by class
# =============================================================================

# Times a routed database with its SPEF under another set of constraints, one
# corner a session, and sorts every failing setup and hold endpoint into a
# class by its worst path's start and end. The speed grade's first step times
# the changed base so: the four classes of its plan are named, every other
# failing path gets the class of its start and end register groups. For the
# worst paths of each class it prints the launch and capture clock latency.
# No flow stage is run and the database is not written.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings/kit.tcl
set out $::env(STAGE_DIR)
set_thread_count $::env(NUM_THREADS)
file mkdir $out

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "grade_baseline.tcl times one corner a session, not '$corner'"
}
set sdc_file $::env(SDC_FILE)
set mode     [file rootname [file tail $sdc_file]]
set shown    3

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

define_corners $corner
foreach lib [concat [liberty_files $corner] [macro_files lib]] {
  read_liberty -corner $corner $lib
}
read_db $::env(INPUT_DB)
read_spef -corner $corner $::env(SPEF_FILE)

set clock_tree_built 1
sta::redirect_string_begin
set failed [catch { read_sdc $sdc_file } reason]
set messages [sta::redirect_string_end]
puts -nonewline $messages
regsub -all {[^\n]*STA-1062\] generated clock axi_clk [^\n]*\n?} $messages {} messages
if {$failed || [regexp {STA-\d+} $messages]} {
  error "$sdc_file does not read cleanly: $reason"
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# A register's group is its name without bit index and _reg, so that one
# bus is one group
proc group_of {name} {
  regsub {_reg$} $name {} name
  regsub -all {\[\d+\]} $name {} name
  regsub {\[\d+\]$} $name {} name
  return $name
}

proc class_of {start end} {
  set start_port [expr {[string first / $start] < 0}]
  set end_port   [expr {[string first / $end] < 0}]
  set start_name [expr {$start_port ? $start : [file dirname $start]}]
  set end_name   [expr {$end_port ? $end : [file dirname $end]}]
  if {$start eq "rst_n"} {
    return "rst_n to the registers' synchronous reset"
  }
  if {$start eq "lrn_ready"} {
    return "lrn_ready into the learn output register"
  }
  if {[string match board.* $start_name] && [string match arbiter.* $end_name]} {
    return "scoreboard compare into the arbiter's registers"
  }
  if {[string match update.wb_word* $end_name]} {
    return "P5 update loop into the write-back register"
  }
  if {$start_port} {
    regsub {\[\d+\]$} $start {} start
    return "input $start to [group_of $end_name]"
  }
  if {$end_port} {
    regsub {\[\d+\]$} $end {} end
    return "[group_of $start_name] to output $end"
  }
  return "[group_of $start_name] to [group_of $end_name]"
}

# Arrival of a clock at a register's or a gate's clock pin, or "port"
proc clock_latency {pin_name} {
  if {[string first / $pin_name] < 0} {
    return port
  }
  set inst [file dirname $pin_name]
  foreach name {CLK} {
    set clock_pin [get_pins -quiet $inst/$name]
    if {$clock_pin ne ""} {
      set arrival [get_property $clock_pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        return [format %.1f $arrival]
      }
    }
  }
  return "-"
}

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------

set summary [open $out/classes.txt w]
puts $summary "Failing endpoints by class, mode $mode, corner $corner (ps)"
puts $summary "database   $::env(INPUT_DB)"
puts $summary "parasitics $::env(SPEF_FILE)"
puts $summary "sdc        $sdc_file"

foreach {check delay} {setup max hold min} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    set end_pin   [get_full_name [$path_end pin]]
    set start_pin [get_full_name [[[$path_end path] start_path] pin]]
    lappend ends [list $end_pin $start_pin [sta::time_sta_ui [$path_end slack]]]
  }
  set classes {}
  foreach item $ends {
    lassign $item end_pin start_pin slack
    set class [class_of $start_pin $end_pin]
    if {![dict exists $classes $class]} {
      dict set classes $class [dict create count 0 wns 0.0 tns 0.0 paths {}]
    }
    dict with classes $class {
      incr count
      set wns [expr {min($wns, $slack)}]
      set tns [expr {$tns + $slack}]
      lappend paths [list $slack $start_pin $end_pin]
    }
  }

  set order [lsort -real -index 1 [lmap class [dict keys $classes] {
    list $class [dict get $classes $class tns]
  }]]
  set total_tns [expr {[llength $ends] ? [tcl::mathop::+ {*}[lmap item $ends { lindex $item 2 }]] : 0.0}]
  puts $summary ""
  puts $summary "$check: [llength $ends] failing endpoints, TNS [format %.1f $total_tns]"
  puts $summary [format "%-64s %6s %8s %10s" class endpoints WNS TNS]
  foreach item $order {
    set class [lindex $item 0]
    puts $summary [format "%-64s %6d %8.1f %10.1f" $class [dict get $classes $class count] \
      [dict get $classes $class wns] [dict get $classes $class tns]]
  }
  puts $summary ""
  puts $summary "$check: worst $shown paths of each class, with launch and capture clock latency"
  puts $summary [format "%8s %8s %8s  %-40s %s" slack launch capture startpoint endpoint]
  foreach item $order {
    set class [lindex $item 0]
    puts $summary "  $class"
    foreach path [lrange [lsort -real -index 0 [dict get $classes $class paths]] 0 [expr {$shown - 1}]] {
      lassign $path slack start_pin end_pin
      puts $summary [format "%8.1f %8s %8s  %-40s %s" $slack [clock_latency $start_pin] \
        [clock_latency $end_pin] $start_pin $end_pin]
    }
  }
}

# The worst slack of each of the plan's four classes, met or not, and its
# worst path in full
set plan_classes {
  rst_n      "rst_n to the registers' synchronous reset"   {-from [get_ports rst_n]}
  lrn_ready  "lrn_ready into the learn output register"    {-from [get_ports lrn_ready]}
  compare    "scoreboard compare into the arbiter's registers" {-from [get_cells board.*] -to [get_cells arbiter.*]}
  p5_loop    "P5 update loop into the write-back register"  {-to [get_pins update.wb_word*/D]}
}
puts $summary ""
puts $summary "setup: worst slack of the plan's classes"
foreach {label class selection} $plan_classes {
  set paths [find_timing_paths -path_delay max {*}[eval list $selection] -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no path for the plan's class '$class'"
  }
  set path_end [lindex $paths 0]
  puts $summary [format "%-64s %8.1f  %s" $class [sta::time_sta_ui [$path_end slack]] \
    [get_full_name [$path_end pin]]]
  sta::redirect_file_begin $out/path_$label.txt
  set failed [catch { report_checks -path_delay max {*}[eval list $selection] -fields {fanout cap slew} } reason]
  sta::redirect_file_end
  if {$failed} {
    error "report of the class '$class' failed: $reason"
  }
}
close $summary
puts "grade_baseline: $out/classes.txt"
