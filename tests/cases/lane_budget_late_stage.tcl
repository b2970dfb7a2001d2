# ==============================================================================
# lane_budget_late_stage.tcl
# Lane 3 bit 2 first stage clocked 700 ps late
# ==============================================================================

set stage [get_pins {g_lane_rx[3].u_lane_rx.u_reader.g_pointer_sync[2].u_sync.u_stage0/CLK}]
set driver [get_pins -of_objects [get_nets -of_objects $stage] -filter "direction == output"]
foreach corner $::corner_names {
  set_assigned_delay -net -scene $corner -from $driver -to $stage 700.0
}
