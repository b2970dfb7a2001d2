# ==============================================================================
# floorplan_bad_chain.tcl
# Core chain cut after its first flop
# ==============================================================================

# The chain is followed through any buffer to its first flop, whose output
# net then loses every load
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[3]}] getNet]
set first ""
for {set depth 0} {$depth < 8 && $first eq ""} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set first [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          set next [$output getNet]
        }
      }
    }
  }
  set net $next
}
if {$first eq ""} {
  error "no first flop found on scan_in\[3\]"
}
foreach load [[[$first findITerm QN] getNet] getITerms] {
  if {[$load isInputSignal]} {
    $load disconnect
  }
}
