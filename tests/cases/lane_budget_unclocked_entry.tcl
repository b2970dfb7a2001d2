# ==============================================================================
# lane_budget_unclocked_entry.tcl
# Clock leaf of one lane 0 entry register cut
# ==============================================================================

set entry [get_pins {g_lane_rx[0].u_lane_rx.u_writer.entry[2][5]$_DFFE_PP_/CLK}]
set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $entry] -filter "direction == output"]]
set_disable_timing $leaf
