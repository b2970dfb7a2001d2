# ==============================================================================
# report_spares_driven_net.tcl
# One spare output joined to the merge's alignment net
# ==============================================================================

set block [ord::get_db_block]
set target ""
foreach inst [$block getInsts] {
  if {[string match u_rx_merge.aligned* [$inst getName]]} {
    set target [[$inst findITerm D] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match "$::env(SPARE_PREFIX)*_nand2_1" [$inst getName]] && $target ne "NULL" && $target ne ""} {
    $inst setDoNotTouch 0
    [$inst findITerm Y] connect $target
    puts "case: [$inst getName]/Y joined to [$target getName]"
    break
  }
}
