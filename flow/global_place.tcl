# ==============================================================================
# global_place.tcl
# Global placement and legalization around the lane capture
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
fix_lane_capture
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -routability_target_rc_metric $::env(PLACE_ROUTING_TARGET)
odb::dbBlockage_destroy $channel_blockage

# Global placement leaves cells on the SRAMs and in the pin channels, so the
# design is legalized before the spares are placed among its registers
detailed_placement

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------

# The lane capture registers and clock muxes stay fixed until the spares
# are placed, which must keep off their sites
check_supplies
check_macros
check_timing_setup global_place
write_db $results/3_global_place.odb
