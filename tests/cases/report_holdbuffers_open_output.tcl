# ==============================================================================
# report_holdbuffers_open_output.tcl
# Output of one hold buffer left open
# ==============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    [$inst findITerm Y] disconnect
    break
  }
}
