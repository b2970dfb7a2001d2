# ==============================================================================
# eco.tcl
# Timing and limit repair on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/late_setup.tcl

# The routed wires are timed from the route stage's extraction, because an
# extraction in this session would drop the router's patches
read_db $results/5_route.odb
load_modes
load_layers
read_spef $results/5_route.spef
set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(ROUTE_THREADS)

# ------------------------------------------------------------------------------
# Remaining misses
# ------------------------------------------------------------------------------

# The route stage repairs hold on global-route estimates, and the detailed
# routes can take several ps from an end, so an end within the hold margin
# on the routed wires counts as a miss too. A scan input read +5.3 ps here
# and -1.6 ps at sign-off (run record r29).
proc report_stage {stage} {
  report_scenes "eco: $stage"
  set misses 0
  foreach scene $::scene_names {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < $::env(HOLD_MARGIN)} {
      incr misses
    }
  }
  with_mode_ports_free {
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
      + [sta::max_fanout_violation_count]}]
  }
  puts "eco: $stage $limits slew, capacitance and fanout violations"
  return [expr {$misses + $limits}]
}

set misses [report_stage before]
if {$misses == 0} {
  puts "eco: nothing to repair, the routed database is kept"
  file copy -force $results/5_route.odb $results/5_eco.odb
  file copy -force $results/5_route.spef $results/5_eco.spef

  # A copy keeps the routed file's time, which make would take as out of date
  file mtime $results/5_eco.odb [clock seconds]
  file mtime $results/5_eco.spef [clock seconds]
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
with_mode_ports_free {
  repair_design
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [count_routing_markers eco $reports/eco_drc.rpt]
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
check_placement -verbose
check_supplies
check_macros
write_db $results/5_eco.odb
stop_unless {$violations == 0} "$violations routing violations, see $reports/eco_drc.rpt"
stop_unless {$antennas == 0} "$antennas antenna violations, see $reports/eco_antennas.rpt"

# ------------------------------------------------------------------------------
# Timing after the repair
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_eco.spef
read_spef $results/5_eco.spef
report_stage after
