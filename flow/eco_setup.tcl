# ==============================================================================
# eco_setup.tcl
# Procedures shared by the ECO stages
# ==============================================================================

# Gcell edges named in a congestion report, which the router writes only
# when some are left over capacity
proc count_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set edges [regexp -all {violation type: \S+ congestion} [read $channel]]
  close $channel
  stop_unless {$edges > 0} "unreadable congestion report $report"
  return $edges
}
