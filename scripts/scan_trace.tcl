# =============================================================================
# scan_trace.tcl  Scan chain trace and netlist for simulation
# =============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set work  $::env(CHECK_WORK)

write_verilog -remove_cells {TAPCELL* FILLER*} $work/netlist.v

# -----------------------------------------------------------------------------
# Net drivers
# -----------------------------------------------------------------------------

# Returns {port NAME} or {inst INSTANCE PIN} for the driver of a net
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {none}
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Follows a clock pin back through buffers, inverters and clock gates to a port
proc clock_source {net} {
  global clock_cache
  if {$net eq "NULL"} {
    return unconnected
  }
  set key [$net getName]
  if {![info exists clock_cache($key)]} {
    set clock_cache($key) [trace_clock $net]
  }
  return $clock_cache($key)
}

proc trace_clock {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unconnected
    }
    set source [driver $net]
    switch [lindex $source 0] {
      port { return [lindex $source 1] }
      none { return undriven }
    }
    set inst   [lindex $source 1]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [input_net $inst CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [input_net $inst A]
    } else {
      return $master
    }
  }
  return loop
}

# -----------------------------------------------------------------------------
# Chains from scan_out back to scan_in
# -----------------------------------------------------------------------------

set failures 0
set table [open $work/chains.txt w]
puts $table [format "%-6s %-8s %-6s %-11s %s" chain clock flops inversions start]

set visits {}
set outputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  $bterm getName
}]]

foreach port $outputs {
  regexp {\[(\d+)\]} $port -> chain
  set net        [[$block findBTerm $port] getNet]
  set flops      0
  set inversions 0
  set clocks     {}
  set start      ""
  while {$start eq ""} {
    set source [driver $net]
    switch [lindex $source 0] {
      port { set start [lindex $source 1]; break }
      none { set start undriven; break }
    }
    set inst   [lindex $source 1]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr flops
      dict incr visits [$inst getName]
      if {[lindex $source 2] eq "QN"} {
        incr inversions
      }
      set clock [clock_source [input_net $inst CLK]]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      set net [input_net $inst SI]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [input_net $inst A]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [input_net $inst A]
    } else {
      set start $master
      break
    }
    if {$net eq "NULL"} {
      set start unconnected
      break
    }
    if {$flops > 100000} {
      set start loop
      break
    }
  }
  puts $table [format "%-6s %-8s %-6d %-11d %s" $chain [join $clocks ,] $flops $inversions $start]

  if {$start ne "scan_in\[$chain\]"} {
    puts "FAIL chain $chain starts at $start"
    incr failures
  }
  if {[llength $clocks] != 1} {
    puts "FAIL chain $chain has clocks [join $clocks {, }]"
    incr failures
  }
  if {$flops > $::env(CHAIN_LIMIT)} {
    puts "FAIL chain $chain holds $flops flops, above $::env(CHAIN_LIMIT)"
    incr failures
  }
}
close $table

# -----------------------------------------------------------------------------
# Totals
# -----------------------------------------------------------------------------

set total  0
set doubled 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr total
  }
}
dict for {name count} $visits {
  if {$count > 1} {
    incr doubled
  }
}
set chained [dict size $visits]
if {[llength $outputs] != $::env(CHAIN_COUNT)} {
  puts "FAIL [llength $outputs] chains, expected $::env(CHAIN_COUNT)"
  incr failures
}
if {$chained != $total} {
  puts "FAIL [expr {$total - $chained}] of $total scan flops are on no chain"
  incr failures
}
if {$doubled > 0} {
  puts "FAIL $doubled scan flops are on two chains"
  incr failures
}
puts "trace [llength $outputs] chains, $chained of $total scan flops, $failures faults"
exit [expr {$failures > 0}]
