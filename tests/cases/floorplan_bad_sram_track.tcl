# ==============================================================================
# floorplan_bad_sram_track.tcl
# Script SRAM pair 12 nm below its pin tracks
# ==============================================================================

# The pair and the soft blockages of its pin channels move together, so
# that only the pins leave their tracks
set block [ord::get_db_block]
set shift -12
set pair {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string first script [$inst getName]] >= 0} {
    lappend pair $inst
  }
}
set box [[lindex $pair 0] getBBox]
set y0 [$box yMin]
set y1 [$box yMax]
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  if {[$blockage isSoft] && [$area yMin] == $y0 && [$area yMax] == $y1} {
    set corners [list [$area xMin] [expr {$y0 + $shift}] [$area xMax] [expr {$y1 + $shift}]]
    odb::dbBlockage_destroy $blockage
    [odb::dbBlockage_create $block {*}$corners] setSoft
  }
}
foreach inst $pair {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus FIRM
}
