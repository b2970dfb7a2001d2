# ==============================================================================
# eco_route.tcl
# Fill and detailed route of the patched database
# ==============================================================================

source $::env(FLOW_DIR)/late_setup.tcl

read_db $results/eco_place.odb
load_modes
load_layers
set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(ROUTE_THREADS)

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Released wires are kept, and the router takes the nets that the patch
# left without wires from their global routes
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set violations [count_routing_markers eco $reports/eco_route_drc.rpt]
set antennas [check_antennas -report_file $reports/eco_route_antennas.rpt]
puts "eco: $violations routing violations, $antennas antenna violations"

check_supplies
check_macros
write_db $results/5_route.odb
stop_unless {$violations == 0} "$violations routing violations, see $reports/eco_route_drc.rpt"
stop_unless {$antennas == 0} "$antennas antenna violations, see $reports/eco_route_antennas.rpt"

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
foreach scene $::scene_names {
  report_checks -scene $scene -path_delay max -group_path_count 5 -format end > $reports/eco_setup_$scene.rpt
  report_checks -scene $scene -path_delay min -group_path_count 5 -format end > $reports/eco_hold_$scene.rpt
}
report_scenes eco
