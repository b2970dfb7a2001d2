# ==============================================================================
# report_utilization.tcl
# Utilization of the L-shaped core on the final layout
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report_setup.tcl

read_db $results/6_final.odb
apply_case

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Core area
# ------------------------------------------------------------------------------

# The core is the die less its margin, and less the notch at the upper right
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set notch_x $die_width
set notch_y $die_height
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > 0 && $x < [$die dx]} {
    set notch_x [expr {$x / double($dbu)}]
  }
  if {$y > 0 && $y < [$die dy]} {
    set notch_y [expr {$y / double($dbu)}]
  }
}
set margin $::env(CORE_MARGIN)
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) \
  - ($die_width - $notch_x) * ($die_height - $notch_y)}]

# ------------------------------------------------------------------------------
# Cell area
# ------------------------------------------------------------------------------

# Cells, taps and SRAMs count; fillers and decap cells do not
set cell_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getName] in $::env(FILL_CELLS)} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "NOTE  core %.1f um2, cells %.1f um2, fill %.1f um2" $core_area $cell_area $fill_area]
result core_utilization [expr {$utilization <= $::env(CORE_UTILIZATION_LIMIT)}] \
  [format "%.1f%%, limit %s%%" $utilization $::env(CORE_UTILIZATION_LIMIT)]

verdict [file rootname [file tail [info script]]]
