# ==============================================================================
# floorplan_bad_capture.tcl
# Capture register of cap_data[0] placed left of the notch corner
# ==============================================================================

set block [ord::get_db_block]
set net [[$block findBTerm {cap_data[0]}] getNet]
while {1} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[[$driver getMaster] isSequential]} {
    break
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
}
$driver setLocation 100000 60000
