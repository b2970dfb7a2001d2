# ==============================================================================
# lane_budget_false_bit.tcl
# Lane 3 pointer bit 0 taken off timing
# ==============================================================================

set_false_path -to [get_pins {g_lane_rx[3].u_lane_rx.u_reader.g_pointer_sync[0].u_sync.u_stage0/D}]
