# ==============================================================================
# report_vt_low_threshold.tcl
# Two of every five regular cells swapped to SLVT
# ==============================================================================

set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base] && [incr index] % 5 < 2} {
    set low [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$low ne "NULL"} {
      $inst swapMaster $low
    }
  }
}
