# ==============================================================================
# report_holdbuffers_placed_cells.tcl
# One placed cell more than the limit
# ==============================================================================

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr placed
  }
}
set master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
for {set count 0} {$placed + $count <= $::env(PLACED_CELLS_LIMIT)} {incr count} {
  set inst [odb::dbInst_create $block $master case_tie$count]
  $inst setLocation 0 0
  $inst setPlacementStatus PLACED
}
puts "case: $count cells added, [expr {$placed + $count}] placed"
