# ==============================================================================
# report_clocks_slow_branch.tcl
# One core_clk leaf buffer made 200 ps slower
# ==============================================================================

set sink [lindex [all_registers -clock core_clk -clock_pins -edge_triggered] 0]
set leaf_net [get_nets -of_objects $sink]
set leaf_driver [get_pins -of_objects $leaf_net -filter "direction == output"]
set leaf [get_cells -of_objects $leaf_driver]
foreach corner $::corner_names {
  set_assigned_delay -cell -scene $corner -from [get_pins -of_objects $leaf -filter "direction == input"] \
    -to $leaf_driver 200.0
}
