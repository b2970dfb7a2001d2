# ==============================================================================
# report_vt.tcl
# Threshold flavour shares of the final netlist
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report_setup.tcl

read_verilog $results/6_final.v
link_design $::env(DESIGN_TOP)
apply_case

# ------------------------------------------------------------------------------
# Cells by flavour
# ------------------------------------------------------------------------------

set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr total
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
stop_unless {$total > 0} "no cells in $results/6_final.v"

dict for {flavour count} $counts {
  puts [format "NOTE  %-2s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
result slvt_share [expr {$share <= $::env(SLVT_SHARE_LIMIT)}] \
  [format "%.1f%% of %d cells, limit %s%%" $share $total $::env(SLVT_SHARE_LIMIT)]

verdict [file rootname [file tail [info script]]]
