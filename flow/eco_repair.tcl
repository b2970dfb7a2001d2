# ==============================================================================
# eco_repair.tcl
# Timing and limit repair of the patched, routed database
# ==============================================================================

source $::env(FLOW_DIR)/late_setup.tcl
source $::env(FLOW_DIR)/eco_setup.tcl

read_db $results/5_route.odb
load_modes
load_layers
read_spef $results/5_route.spef
set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUST)
set_global_routing_layer_adjustment $::env(ROUTE_UPPER_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_UPPER_LAYER_ADJUST)
set_thread_count $::env(ROUTE_THREADS)

set block  [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

# ------------------------------------------------------------------------------
# Remaining misses
# ------------------------------------------------------------------------------

proc report_stage {stage} {
  report_scenes "eco: $stage"
  set misses 0
  foreach scene $::scene_names {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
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
  file mtime $results/5_eco.odb [clock seconds]
  file mtime $results/5_eco.spef [clock seconds]
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Released cells are locked, so that repair buffers and sizes the patch's
# own cells and legalization moves none of the released ones
remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
  if {![string match "${prefix}*" [$inst getName]]} {
    dict set released $inst [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
    $inst setPlacementStatus LOCKED
  }
}
set cells_before [llength [$block getInsts]]

# Hold is repaired only where an end misses the margin, since every end
# that meets it was padded when the released layout was routed
proc worst_hold {} {
  set worst {}
  foreach scene $::scene_names {
    lappend worst [worst_slack -min -scene $scene]
  }
  return [tcl::mathfunc::min {*}$worst]
}

global_route -start_incremental
with_mode_ports_free {
  repair_design
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Released cells may then change threshold in place. A cell of another
# threshold has the same outline, so neither it nor a neighbour moves.
dict for {inst placement} $released {
  $inst setPlacementStatus PLACED
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence vt_swap
dict for {inst placement} $released {
  $inst setPlacementStatus LOCKED
}

# A last pass works on the worst path alone, which keeps its buffers few
repair_timing -setup -setup_margin 0 -repair_tns 0

if {[worst_hold] < $::env(HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
} else {
  puts [format "eco: hold repair left out, worst hold slack %.1f ps" [worst_hold]]
}
detailed_placement

set moved 0
set resized 0
dict for {inst placement} $released {
  lassign $placement status location master
  if {[$inst getLocation] ne $location} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  $inst setPlacementStatus $status
}
puts "eco: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells, resized $resized and moved $moved released cells"
stop_unless {$moved == 0} "$moved released cells moved"

# The incremental route may leave an edge over the capacity that global
# routing keeps in reserve, which the detailed router still has. Such edges
# are counted, and the detailed route's markers decide.
set congestion $reports/eco_repair_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
puts "eco: [count_overflow $congestion] gcell edges over their reserved capacity after the incremental global route"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $reports/eco_repair_drc.rpt -verbose 1
set violations [count_routing_markers eco $reports/eco_repair_drc.rpt]
set antennas [check_antennas -report_file $reports/eco_repair_antennas.rpt]
check_supplies
check_macros
write_db $results/5_eco.odb
stop_unless {$violations == 0} "$violations routing violations, see $reports/eco_repair_drc.rpt"
stop_unless {$antennas == 0} "$antennas antenna violations, see $reports/eco_repair_antennas.rpt"

# ------------------------------------------------------------------------------
# Timing after the repair
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_eco.spef
read_spef $results/5_eco.spef
report_stage after
