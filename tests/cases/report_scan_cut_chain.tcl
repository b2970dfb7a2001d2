# ==============================================================================
# report_scan_cut_chain.tcl
# Scan input of one flop in mid-chain left open
# ==============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [[$scan_input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    $scan_input disconnect
    break
  }
}
