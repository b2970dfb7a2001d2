# ==============================================================================
# floorplan_bad_sram.tcl
# Replay SRAM turned so its pins face up
# ==============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string first replay [$inst getName]] >= 0} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}
