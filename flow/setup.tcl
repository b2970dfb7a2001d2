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
  set channel [open $report]
  set text [string trim [join [without_spare_clocks [split [read $channel] "\n"]] "\n"]]
  close $channel
  stop_unless {$text eq ""} "check_setup at $stage, see $report"
}

# A spare flop's clock pin is tied low, so check_setup lists it as an
# unclocked register pin. Such a pin is dropped from the findings only
# while a tie cell drives it, and the heading goes with it when no other
# pin stays under it.
proc without_spare_clocks {lines} {
  set block [ord::get_db_block]
  set kept {}
  set heading ""
  set unclocked 0
  foreach line $lines {
    if {[string trim $line] eq ""} {
      lappend kept $line
      continue
    }
    if {[string match "Warning: There are * unclocked register/latch pins." [string trim $line]]} {
      set heading $line
      set unclocked 1
      continue
    }
    if {[string match Warning:* [string trim $line]]} {
      set unclocked 0
    }
    if {$unclocked && [regexp "^\\s*($::env(SPARE_PREFIX)\\S+)/CLK\\s*\$" $line -> name]} {
      set inst [$block findInst $name]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
      set tied 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {$tied} {
        continue
      }
    }
    if {$unclocked && $heading ne ""} {
      lappend kept $heading
      set heading ""
    }
    lappend kept $line
  }
  return $kept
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

# The layout holds each Gray pointer bus to a bound well below the
# constraints' 0.6 ns, because the slowest bit sets the lane budget and so
# the skew that the lanes tolerate at the pins for any bit offset
proc load_constraints {} {
  set_dont_use $::env(DONT_USE_CELLS)
  read_sdc $::env(SDC_FUNC)
  set_max_delay $::env(POINTER_DELAY_BOUND) -ignore_clock_latency -to [get_pins {*.u_reader.g_pointer_sync*.u_stage0/D}]
  source $::platform_dir/setRC.tcl
}

proc load_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
