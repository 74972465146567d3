# =============================================================================
# bad_cell_mix.tcl  Placed database with excess SLVT and hold buffers
# =============================================================================

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Every R cell with an SL twin moves to SL
set swapped 0
set area    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regsub {_R$} [$master getName] _SL twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}

# Unconnected buffers named as repair_timing names hold buffers, to a tenth of the area
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(0.1 * $area / (0.9 * $buffer_area)))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer hold$index
}
puts "case: $swapped cells moved to SL, $count hold buffers added"

write_db $::env(CASE_DB)
