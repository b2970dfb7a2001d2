# ==============================================================================
# place.tcl
# Global and detailed placement with electrical repair
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $results/2_scan.odb
load_constraints
load_layers

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The flit transmit CRC and FEC cones crowd into the channel between the
# script SRAM pair and the replay pair above it, where global routes ran out
# of horizontal tracks (run record r16). A partial blockage holds the density
# there for global placement, from the script pair's top to the replay
# pair's bottom, from a reach left of the script pair's right edge to the
# replay pair's right edge. Fixed taps lie under it, so it is removed again
# before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set script_boxes {}
set replay_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    if {[string match *$::env(SCRIPT_SRAM_KEY)* [$inst getName]]} {
      lappend script_boxes $corners
    } elseif {[string match *$::env(REPLAY_SRAM_KEY)* [$inst getName]]} {
      lappend replay_boxes $corners
    }
  }
}
set script_right [tcl::mathfunc::max {*}[lmap box $script_boxes {lindex $box 2}]]
set script_top [tcl::mathfunc::max {*}[lmap box $script_boxes {lindex $box 3}]]
set script_left [tcl::mathfunc::min {*}[lmap box $script_boxes {lindex $box 0}]]
set above {}
foreach box $replay_boxes {
  if {[lindex $box 0] < $script_right && [lindex $box 2] > $script_left} {
    lappend above $box
  }
}
stop_unless {[llength $above] > 0} "no replay SRAM above the script pair"
set channel_box [list [expr {$script_right - $::env(LEFT_CHANNEL_REACH)}] $script_top \
  [expr {[tcl::mathfunc::max {*}[lmap box $above {lindex $box 2}]] + 0.5}] \
  [tcl::mathfunc::min {*}[lmap box $above {lindex $box 1}]]]
set channel_blockage [create_blockage -region $channel_box -max_density $::env(LEFT_CHANNEL_DENSITY)]
puts [format "place: channel between the left SRAM pairs held to %d%% from (%.2f, %.2f) to (%.2f, %.2f) um" \
  $::env(LEFT_CHANNEL_DENSITY) {*}$channel_box]

source $::env(FLOW_DIR)/lane_clocks.tcl
set lane_capture [fix_lane_capture]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -routability_target_rc_metric $::env(PLACE_ROUTING_TARGET)
odb::dbBlockage_destroy $channel_blockage
release_lane_capture $lane_capture
estimate_parasitics -placement

# Case analysis keeps the scan_en and test_mode nets out of repair, so it is
# lifted for the repair and set again after
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing at placement
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $reports/place_setup_end.rpt
report_checks -path_delay min -group_path_count 3 -format end > $reports/place_hold_end.rpt
report_tns > $reports/place_tns.rpt
set groups {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 pclk asynchronous {path delay}}
foreach group $groups {
  set report $reports/place_setup_[string map {{ } _} $group].rpt
  report_checks -path_delay max -path_group [list $group] -fields {slew cap fanout} -digits 1 > $report
  set failing [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
  if {[llength $worst]} {
    puts [format "place: %-13s worst setup slack %8.1f ps, %5d failing endpoints, total %9.1f ps" \
      $group [get_property [lindex $worst 0] slack] [llength $failing] $total]
  }
}

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------

check_supplies
check_macros
check_timing_setup place
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog -remove_cells $::env(TAP_CELL) $results/3_place.v
