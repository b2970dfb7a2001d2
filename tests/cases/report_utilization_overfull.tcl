# ==============================================================================
# report_utilization_overfull.tcl
# Twenty thousand large buffers added to the core
# ==============================================================================

set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
for {set index 0} {$index < 20000} {incr index} {
  set inst [odb::dbInst_create [ord::get_db_block] $master extra_buffer_$index]
  $inst setLocation 2000 2000
  $inst setPlacementStatus PLACED
}
