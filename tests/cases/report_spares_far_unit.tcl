# ==============================================================================
# report_spares_far_unit.tcl
# Spare groups near the merge's registers removed
# ==============================================================================

set block [ord::get_db_block]
set radius [expr {round(($::env(SPARE_REACH) + 5.0) * [$block getDbUnitsPerMicron])}]
set points {}
foreach inst [$block getInsts] {
  if {[string match u_rx_merge.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend points [$inst getLocation]
  }
}
set doomed {}
foreach inst [$block getInsts] {
  if {[string first $::env(SPARE_PREFIX) [$inst getName]] != 0} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach point $points {
    lassign $point px py
    if {abs($x - $px) + abs($y - $py) <= $radius} {
      lappend doomed $inst
      break
    }
  }
}
foreach inst $doomed {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
}
puts "case: [llength $doomed] spares removed near [llength $points] merge registers"
