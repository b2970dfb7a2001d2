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

# Routing stops here with an error if overflow is left
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUST)
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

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
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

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
# SRAM pin tracks
# ------------------------------------------------------------------------------

# The SRAMs sit flush with the core edges, which leaves their M4 pins off
# the M4 tracks, and the router finds no access to them. Across the height
# of each SRAM row the M4 tracks are moved onto its pins.
set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer M4]
set track_grid [$block findTrackGrid $pin_layer]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
set columns [$track_grid getGridPatternX 0]
set bands [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      set phase [expr {($center - $track_origin) % $track_step}]
      if {$phase != 0} {
        dict lappend bands $phase $center
      }
    }
  }
}

set patterns {}
set next_track 0
set ordered {}
dict for {phase centers} $bands {
  lappend ordered [list [tcl::mathfunc::min {*}$centers] [tcl::mathfunc::max {*}$centers]]
}
foreach band [lsort -integer -index 0 $ordered] {
  lassign $band lowest highest
  set first_cut [expr {($lowest - $track_step - $track_origin) / $track_step + 1}]
  set last_cut [expr {($highest + 2 * $track_step - $track_origin - 1) / $track_step - 1}]
  if {$first_cut > $next_track} {
    lappend patterns [list [expr {$track_origin + $next_track * $track_step}] [expr {$first_cut - $next_track}] $track_step]
  }
  lappend patterns [list $lowest [expr {($highest - $lowest) / $track_step + 1}] $track_step]
  set next_track [expr {$last_cut + 1}]
  puts [format "route: M4 tracks from %.3f to %.3f um moved onto SRAM pins" \
    [expr {$lowest / double([$block getDbUnitsPerMicron])}] [expr {$highest / double([$block getDbUnitsPerMicron])}]]
}
if {$next_track < $track_count} {
  lappend patterns [list [expr {$track_origin + $next_track * $track_step}] [expr {$track_count - $next_track}] $track_step]
}
odb::dbTrackGrid_destroy $track_grid
set track_grid [odb::dbTrackGrid_create $block $pin_layer]
$track_grid addGridPatternX {*}$columns
foreach pattern $patterns {
  $track_grid addGridPatternY {*}$pattern
}

# Block pins on M4 inside a moved band follow its tracks, a shift of a few
# nanometres along the same edge
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $pin_layer} {
        continue
      }
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach pattern $patterns {
        lassign $pattern first count step
        set last [expr {$first + ($count - 1) * $step}]
        if {($first - $track_origin) % $step == 0 || $center < $first - $step || $center > $last + $step} {
          continue
        }
        set shift [expr {$first + round(double($center - $first) / $step) * $step - $center}]
        if {$shift != 0} {
          set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
          odb::dbBox_destroy $box
          odb::dbBox_create $bpin $pin_layer {*}$corners
          puts "route: [$bterm getName] moved by [expr {$shift / double([$block getDbUnitsPerMicron])}] um onto the M4 tracks"
        }
      }
    }
  }
}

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
