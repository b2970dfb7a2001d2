# ==============================================================================
# report_verdict.tcl
# Correction-to-verdict paths of flit receive at SS
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
read_db $results/$stage.odb
load_constraints
estimate_parasitics -placement

set report $reports/${stage}_verdict_paths.rpt

# ------------------------------------------------------------------------------
# Path groups of the Nak loop inside flit receive
# ------------------------------------------------------------------------------

set correction [get_cells -quiet u_flit_rx.check_remainder*]
set verdict    [get_cells -quiet u_flit_rx.verdict_*]
stop_unless {[llength $correction] > 0 && [llength $verdict] > 0} "flit receive check or verdict registers not found"

report_checks -from $correction -to $verdict -path_delay max -format full -fields {fanout} -digits 1 > $report
report_checks -to $correction -path_delay max -format full -fields {fanout} -digits 1 >> $report

# ------------------------------------------------------------------------------
# Threshold mix
# ------------------------------------------------------------------------------

set channel [open $report a]
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts $flavour
    incr total
  }
}
foreach flavour {L R SL} {
  puts $channel [format "threshold %-3s %7d cells %5.1f%%" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
close $channel
puts "verdict paths: $report"
