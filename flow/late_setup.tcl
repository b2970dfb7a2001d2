# ==============================================================================
# late_setup.tcl
# Views and checks for the stages behind the tree
# ==============================================================================

# setup.tcl reads the slow views without a corner, which bars any second
# corner, so its list is held back while it is sourced. A caller may set
# ::corner_names first to load the typical views as well.
if {![info exists ::corner_names]} {
  set ::corner_names {slow fast}
}
set slow_views $::env(LIB_FILES_SLOW)
set ::env(LIB_FILES_SLOW) {}
define_corners {*}$::corner_names
source $::env(FLOW_DIR)/setup.tcl
set ::env(LIB_FILES_SLOW) $slow_views

set corner_views [dict create slow $slow_views fast $::env(LIB_FILES_FAST) typical $::env(LIB_FILES_TYPICAL)]
foreach corner $::corner_names {
  foreach lib [dict get $corner_views $corner] {
    read_liberty -corner $corner $lib
  }
}

# ------------------------------------------------------------------------------
# Modes behind the tree
# ------------------------------------------------------------------------------

# Estimates behind the tree follow the extraction rules, which the router
# takes through a hook of its own. At placement and global route the plain
# wire values timed the long test-clock wires 35 to 50 ps later than
# extraction did, and the repair padded hold for that. The platform's wire
# values, read again with the constraints, set the rules aside, so every
# load of the modes ends with the hook.
proc use_extraction_estimates {} {
  source $::env(ESTIMATE_HOOK)
}

# Shift mode is timed beside the functional mode, at both corners, because
# pclk then reaches every tree and hold between domains and at the ports is
# checked. The shift scenes exist before their constraints are read, so that
# port delays count from the mean arrival over every register. Commands
# without a scene take the functional mode.
proc load_modes {} {
  set ::clock_tree_built 1
  set_mode func
  load_constraints
  set_propagated_clock [all_clocks]
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::slow_views
  define_scene shift_fast -mode shift -liberty $::env(LIB_FILES_FAST)
  read_sdc $::env(SDC_SHIFT)
  set_propagated_clock [all_clocks]
  set_mode func
  set ::scene_names [concat $::corner_names shift_slow shift_fast]
  use_extraction_estimates
}

# Shift-mode port delays count from the mean arrival over every register,
# taken when the constraints are read. A stage that moves whole domains in
# shift mode reads them again. The functional constraints stay, because
# their references are read within one domain, which moves as a whole.
proc reload_shift_mode {} {
  set_mode shift
  read_sdc $::env(SDC_SHIFT)
  set_propagated_clock [all_clocks]
  set_mode func
}

# Case analysis holds scan_en and test_mode constant in each mode, which
# hides their nets from repair_design and from the limit counts, though
# sign-off checks their slew. It is lifted in the functional mode for both.
proc with_mode_ports_free {body} {
  set_mode func
  unset_case_analysis [get_ports {scan_en test_mode}]
  set code [catch {uplevel 1 $body} result]
  set_mode func
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return -code $code $result
}

# A scan link from one register's output straight into the next register's
# scan input has no gate that sizing could slow. Where such a link misses the
# hold margin, the launching register takes the regular threshold flavour,
# about 7 ps slower at the fast corner. It keeps that only if the link then
# meets the margin without a delay cell, its own paths keep the setup margin
# and its own inputs keep the hold margin they had.
proc scene_slack {pins delay} {
  set worst ""
  foreach scene $::scene_names {
    foreach path_end [find_timing_paths {*}$pins -path_delay $delay -scene $scene] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc slow_scan_launches {} {
  set block [ord::get_db_block]
  set tried [dict create]
  set links 0
  set kept 0
  foreach scene $::scene_names {
    foreach path_end [find_timing_paths -path_delay min -scene $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN)] {
      set end [get_property $path_end endpoint]
      set start [get_property $path_end startpoint]
      if {[get_property $end is_port] || [get_property $start is_port] || [get_property $end lib_pin_name] ne "SI"} {
        continue
      }
      set launch [get_full_name [get_cells -of_objects $start]]
      set capture [get_full_name [get_cells -of_objects $end]]
      if {[dict exists $tried $launch]} {
        continue
      }
      dict set tried $launch 1
      set bare 1
      foreach point [get_property $path_end points] {
        if {[get_full_name [get_cells -of_objects [get_property $point pin]]] ni [list $launch $capture]} {
          set bare 0
        }
      }
      set inst [$block findInst $launch]
      set master [$inst getMaster]
      if {!$bare || [$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> base]} {
        continue
      }
      set slower [[ord::get_db] findMaster ${base}R]
      if {$slower eq "NULL"} {
        continue
      }
      incr links

      set inputs [get_pins -of_objects [get_cells $launch] -filter "direction == input"]
      set input_hold [scene_slack [list -to $inputs] min]
      $inst swapMaster $slower
      set link_hold [scene_slack [list -to $end] min]
      set setup [scene_slack [list -from [get_pins $launch/CLK]] max]
      set input_hold_after [scene_slack [list -to $inputs] min]
      if {$link_hold >= $::env(HOLD_MARGIN) && ($setup eq "" || $setup >= $::env(SETUP_MARGIN))
          && ($input_hold eq "" || $input_hold_after >= min($input_hold, $::env(HOLD_MARGIN)))} {
        incr kept
      } else {
        $inst swapMaster $master
      }
    }
  }
  puts "hold: $kept of $links scan links short of the margin met it with a regular-threshold launch"
}

# The hold repair may use the HB delay cells, the largest of which gives
# over twice the delay of a buffer of its size. Every other step keeps them
# barred. The router's own options for the repair come from the tool layer.
proc repair_hold {} {
  slow_scan_launches
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
  set_dont_use $::env(HOLD_DELAY_CELLS)
}

proc report_scenes {stage} {
  foreach scene $::scene_names {
    puts [format "%s: %-10s setup WNS %8.1f ps, TNS %10.1f ps, hold WNS %8.1f ps, TNS %10.1f ps" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# ------------------------------------------------------------------------------
# Constraint check behind the tree
# ------------------------------------------------------------------------------

# An input port that drives nothing counts as an unconstrained endpoint once
# its delay takes a reference pin. Such ports are listed, and every other
# finding stops the stage.
proc check_timing_behind_tree {stage} {
  set report $::reports/${stage}_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set channel [open $report]
  set lines [without_spare_clocks [split [string trim [read $channel]] "\n"]]
  close $channel
  set findings {}
  set dangling {}
  foreach line $lines {
    set name [string trim $line]
    if {[string match "Warning: There*unconstrained endpoint*" $name]} {
      continue
    }
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
      lappend dangling $name
    } elseif {$name ne ""} {
      lappend findings $name
    }
  }
  if {[llength $dangling]} {
    puts "$stage: input ports that drive nothing: $dangling"
  }
  stop_unless {[llength $findings] == 0} "check_setup at $stage, see $report"
}

# ------------------------------------------------------------------------------
# Routing markers
# ------------------------------------------------------------------------------

# Block pins on the notch floor end at the outline, which the router counts
# as an obstruction: each leaves an end-of-line and a touch marker that no
# wire mends. These are counted apart, and every other marker stops the stage.
proc count_routing_markers {stage report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set notch_y 0
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$y > $notch_y && $y < [[$block getDieArea] yMax]} {
      set notch_y $y
    }
  }
  set markers 0
  set notch_markers 0
  foreach {match sources y0 y1} [regexp -all -inline {srcs: ([^\n]*)\n\tbbox = \([0-9.]+, ([0-9.]+)\) - \([0-9.]+, ([0-9.]+)\)} $text] {
    set on_floor [expr {abs($y0 * $dbu - $notch_y) <= 1 && abs($y1 * $dbu - $notch_y) <= 1}]
    if {$on_floor && [regexp {^net:\S+ obstruction:$} [string trim $sources]]} {
      incr notch_markers
    } else {
      incr markers
    }
  }
  puts "$stage: $markers routing markers, $notch_markers between notch floor pins and the outline"
  return $markers
}
