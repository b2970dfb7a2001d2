# ==============================================================================
# place.tcl
# Electrical repair and detailed placement
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $results/3_spares.odb
load_constraints
load_layers

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

# The lane capture registers and clock muxes were held fixed through global
# placement and the spares, and are free again for legalization
source $::env(FLOW_DIR)/lane_clocks.tcl
set lane_capture {}
foreach lane {0 1 2 3} {
  foreach bterm [lane_inputs $lane] {
    lappend lane_capture [lane_capture_register $bterm]
  }
  lappend lane_capture [lane_clock_mux $lane]
}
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
