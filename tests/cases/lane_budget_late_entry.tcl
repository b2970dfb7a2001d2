# ==============================================================================
# lane_budget_late_entry.tcl
# One lane 1 entry register clocked 300 ps late
# ==============================================================================

set entry [get_pins {g_lane_rx[1].u_lane_rx.u_writer.entry[4][17]$_DFFE_PP_/CLK}]
set driver [get_pins -of_objects [get_nets -of_objects $entry] -filter "direction == output"]
foreach corner $::corner_names {
  set_assigned_delay -net -scene $corner -from $driver -to $entry 300.0
}
