# ==============================================================================
# lane_budget_renamed_entry.tcl
# One lane 2 entry register renamed out of the pattern
# ==============================================================================

set entry [[ord::get_db_block] findInst {g_lane_rx[2].u_lane_rx.u_writer.entry[3][40]$_DFFE_PP_}]
$entry rename {g_lane_rx[2].u_lane_rx.u_writer.spare_word[40]}
