# ==============================================================================
# floorplan_bad_pin_track.tcl
# core_clk pin half a track right of its M5 track
# ==============================================================================

set box [lindex [[lindex [[[ord::get_db_block] findBTerm core_clk] getBPins] 0] getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / (2.0 * [[ord::get_db_block] getDbUnitsPerMicron]) + 0.024}]
place_pin -pin_name core_clk -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192}
