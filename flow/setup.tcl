# ==============================================================================
# setup.tcl
# Kit views and parasitics shared by every stage
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set results      $::env(RESULTS_DIR)
set reports      $::env(REPORTS_DIR)
file mkdir $results $reports

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)

foreach lib $::env(LIB_FILES_SLOW) {
  read_liberty $lib
}

# ------------------------------------------------------------------------------
# Stage end checks
# ------------------------------------------------------------------------------

# Each stage stops on a check that fails, so a database is never written
# from a stage with an unconstrained endpoint or an illegal macro
proc stop_unless {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "stage check failed: $message"
  }
}

# Asynchronous inputs carry a bound but no input delay, so the check for
# missing port delays is left to sign-off
proc check_timing_setup {stage} {
  set report $::reports/${stage}_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set text [string trim [read [set channel [open $report]]]]
  close $channel
  stop_unless {$text eq ""} "check_setup at $stage, see $report"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set missing 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr missing
      }
    }
  }
  stop_unless {$missing == 0} "$missing supply pins are unconnected"
}

proc check_macros {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      stop_unless {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "macro [$inst getName] is not fixed"
    }
  }
}

proc load_constraints {} {
  set_dont_use $::env(DONT_USE_CELLS)
  read_sdc $::env(SDC_FUNC)
  source $::platform_dir/setRC.tcl
}

proc load_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
