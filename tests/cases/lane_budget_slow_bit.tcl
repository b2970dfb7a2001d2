# ==============================================================================
# lane_budget_slow_bit.tcl
# Lane 0 pointer bit 3 wire made 700 ps slower
# ==============================================================================

set stage [get_pins {g_lane_rx[0].u_lane_rx.u_reader.g_pointer_sync[3].u_sync.u_stage0/D}]
set driver [get_pins -of_objects [get_nets -of_objects $stage] -filter "direction == output"]
set_assigned_delay -net -scene slow -from $driver -to $stage 700.0
