# ==============================================================================
# route.tcl
# Global and detailed routing, antennas and fill
# ==============================================================================

source $::env(FLOW_DIR)/late_setup.tcl

read_db $results/4_cts.odb
load_modes
load_layers
set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(ROUTE_THREADS)

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The router writes its congestion report only when gcell edges are left
# over capacity, so an old report is removed first and any report found
# afterwards stops the stage. A measurement run may let a stated number of
# edges through to detailed routing, which must then clear them.
proc check_overflow {report} {
  stop_unless {[grt::have_routes]} "global route left no routes"
  set edges 0
  if {[file exists $report]} {
    set channel [open $report]
    set edges [regexp -all {violation type: \S+ congestion} [read $channel]]
    close $channel
    stop_unless {$edges > 0} "unreadable congestion report $report"
  }
  puts "route: $edges overflowed gcells in [file tail $report]"
  stop_unless {$edges <= $::env(ROUTE_OVERFLOW_LIMIT)} "global route overflow, see $report"
}

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUST)
set_global_routing_layer_adjustment $::env(ROUTE_UPPER_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_UPPER_LAYER_ADJUST)
file delete $reports/route_congestion.rpt $reports/route_congestion_repair.rpt
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
check_overflow $reports/route_congestion.rpt

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_scenes "route: global"

global_route -start_incremental
with_mode_ports_free {
  repair_design
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
if {$::env(AREA_RECOVERY) > 0} {
  repair_timing -recover_power $::env(AREA_RECOVERY) -setup_margin $::env(SETUP_MARGIN)
}
repair_hold

# Every switching port needs a buffer of its own at sign-off, and a
# register's pin counts as logic there. The tree stage buffers the ports
# that meet gates, and repairs put buffers on most of the rest, but a scan
# input can still reach its chain head bare. Each such port gets a buffer
# here, after the repairs, so that no port that already meets one gets two.
proc meets_logic {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$facing && ![regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set bare_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[meets_logic $bterm]} {
    set net [get_nets [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]]
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $net -buffer_name port_buffer]
    set_dont_touch [get_cells [get_full_name $buffer]]
    lappend bare_ports [$bterm getName]
  }
}
puts "route: [llength $bare_ports] port buffers after repair on $bare_ports"

detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
check_overflow $reports/route_congestion_repair.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fillers go in ahead of detailed routing, so that the router sees the
# decap cells' metal
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [count_routing_markers route $reports/route_drc.rpt]
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $violations routing violations, $antennas antenna violations"

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------

check_supplies
check_macros
write_db $results/5_route.odb
stop_unless {$violations == 0} "$violations routing violations, see $reports/route_drc.rpt"
stop_unless {$antennas == 0} "$antennas antenna violations, see $reports/route_antennas.rpt"

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the save
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
foreach scene $::scene_names {
  report_checks -scene $scene -path_delay max -group_path_count 5 -format end > $reports/route_setup_$scene.rpt
  report_checks -scene $scene -path_delay min -group_path_count 5 -format end > $reports/route_hold_$scene.rpt
}
report_scenes route
