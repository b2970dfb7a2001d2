# ==============================================================================
# floorplan_bad_regions.tcl
# Lane 1 region reaching into lane 2
# ==============================================================================

set block [ord::get_db_block]
set box [lindex [[$block findRegion lane2] getBoundaries] 0]
odb::dbBox_create [$block findRegion lane1] [expr {[$box xMin] - 2000}] [$box yMin] [expr {[$box xMin] + 2000}] [$box yMax]
