# =============================================================================
# cell_mix.tcl  SLVT share and hold-buffer area of a database
# =============================================================================

if {![info exists ::env(CHECK_DB)]} {
  puts "FAIL cell_mix CHECK_DB not set"
  exit 1
}
set database $::env(CHECK_DB)
if {![file exists $database] || [catch {read_db $database} message]} {
  puts "FAIL cell_mix database $database not read"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL cell_mix database $database has no block"
  exit 1
}

set slvt_limit 32.0
set hold_limit  8.0

# -----------------------------------------------------------------------------
# Standard cells
# -----------------------------------------------------------------------------

set cells        0
set slvt_cells   0
set area         0.0
set hold_buffers 0
set hold_area    0.0
set delay_cells  0
set dbu          [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue

  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $cell_area}]
  }
  if {[string match HB* $name]} {
    incr delay_cells
  }
}

if {$cells == 0} {
  puts "FAIL cell_mix no standard cells in $database"
  exit 1
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set slvt_share [expr {100.0 * $slvt_cells / $cells}]
set hold_share [expr {100.0 * $hold_area / $area}]
set slvt_pass  [expr {$slvt_share <= $slvt_limit}]
set hold_pass  [expr {$hold_share < $hold_limit}]

puts [format "%-4s %-16s %6.2f%%  %d of %d cells, limit %.0f%%" [expr {$slvt_pass ? "ok" : "FAIL"}] \
  slvt_share $slvt_share $slvt_cells $cells $slvt_limit]
puts [format "%-4s %-16s %6.2f%%  %d buffers, %.1f of %.1f um2, limit under %.0f%%" \
  [expr {$hold_pass ? "ok" : "FAIL"}] hold_buffer_area $hold_share $hold_buffers $hold_area $area $hold_limit]
puts [format "%-4s %-16s %6d" info delay_cells $delay_cells]

set figure [format "SLVT %.2f%% of cells, hold buffers %.2f%% of area, %d delay cells" \
  $slvt_share $hold_share $delay_cells]
if {$slvt_pass && $hold_pass} {
  puts "PASS cell_mix $figure"
  exit 0
}
puts "FAIL cell_mix $figure"
exit 1
