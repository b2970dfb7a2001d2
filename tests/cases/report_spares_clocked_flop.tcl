# ==============================================================================
# report_spares_clocked_flop.tcl
# One spare flop clocked from the merge's clock net
# ==============================================================================

set block [ord::get_db_block]
set clock ""
foreach inst [$block getInsts] {
  if {[string match u_rx_merge.aligned* [$inst getName]]} {
    set clock [[$inst findITerm CLK] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match "$::env(SPARE_PREFIX)*_flop" [$inst getName]] && $clock ne "NULL" && $clock ne ""} {
    set iterm [$inst findITerm CLK]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $clock
    puts "case: [$inst getName]/CLK on [$clock getName]"
    break
  }
}
