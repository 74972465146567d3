# =============================================================================
# bad_floorplan.tcl  Placed database with a turned macro and a stray pin
# =============================================================================

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name req_valid -layer M4 -pin_size {0.5 0.024} \
  -location [list [expr {double([$die xMax]) / $dbu - 0.25}] [expr {double([$die yMax]) / $dbu / 2}]]

write_db $::env(CASE_DB)
