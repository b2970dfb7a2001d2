# ==============================================================================
# report_setup.tcl
# Verdict lines common to the final reports
# ==============================================================================

set passed 0
set failed 0
set report_lines {}

proc result {name ok detail} {
  set line [format "%-4s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  incr [expr {$ok ? "::passed" : "::failed"}]
  lappend ::report_lines $line
  puts $line
}

# A test case may damage the loaded design here, to show that a report fails
proc apply_case {} {
  if {[info exists ::env(REPORT_CASE)]} {
    puts "case: $::env(REPORT_CASE)"
    source $::env(REPORT_CASE)
  }
}

# A table of a report goes under cases, named after the case, when a
# damaged case runs, so that the case leaves the real table alone
proc report_file {name} {
  if {[info exists ::env(REPORT_CASE)]} {
    file mkdir $::reports/cases
    return $::reports/cases/[file rootname [file tail $::env(REPORT_CASE)]]_$name
  }
  return $::reports/$name
}

# Routed layout with its parasitics and propagated clocks
proc load_final_layout {} {
  read_db $::results/6_final.odb
  set ::clock_tree_built 1
  load_constraints
  set_propagated_clock [all_clocks]
  read_spef $::results/6_final.spef
  apply_case
}

# The verdict goes to the log and to the report file, or to a file of the
# case. A report with no items has read nothing and fails.
proc verdict {name} {
  set file $::reports/$name.rpt
  if {[info exists ::env(REPORT_CASE)]} {
    file mkdir $::reports/cases
    set file $::reports/cases/[file rootname [file tail $::env(REPORT_CASE)]].rpt
  }
  if {$::passed + $::failed == 0} {
    result items 0 "nothing was measured"
  }
  set channel [open $file w]
  puts $channel [join $::report_lines "\n"]
  puts $channel "$::passed passed, $::failed failed"
  close $channel
  puts "$::passed passed, $::failed failed"
  if {$::failed > 0} {
    exit 1
  }
}
