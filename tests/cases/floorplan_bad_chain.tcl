# ==============================================================================
# floorplan_bad_chain.tcl
# Core chain cut after its first flop
# ==============================================================================

set block [ord::get_db_block]
set head [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$head getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next_net [[[$iterm getInst] findITerm QN] getNet]
    foreach load [$next_net getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        $load disconnect
      }
    }
  }
}
