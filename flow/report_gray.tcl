# ==============================================================================
# report_gray.tcl
# Gray pointer bus delay and spread per lane
# ==============================================================================

set ::corner_names {slow}
source $::env(FLOW_DIR)/late_setup.tcl
source $::env(FLOW_DIR)/report_setup.tcl

read_db $results/6_final.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
apply_case

# ------------------------------------------------------------------------------
# Bus bits
# ------------------------------------------------------------------------------

# Each bit is timed as its bound times it, from the launch edge at the write
# pointer register with clock latency ignored, to the first synchronizer
# stage, late and derated. The spread compares the late delays of one lane.
foreach lane {0 1 2 3} {
  set delays {}
  set strangers {}
  foreach pin [get_pins *.u_reader.g_pointer_sync*.u_stage0/D] {
    if {[string first "g_lane_rx\[$lane\]." [get_full_name $pin]] != 0} {
      continue
    }
    set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
    set start [get_full_name [get_property $path startpoint]]
    if {![string match "*u_writer.write_gray*" $start]} {
      lappend strangers $start
      continue
    }
    lappend delays [get_property $path arrival]
  }
  if {[llength $delays] == 0 || [llength $strangers] > 0} {
    result "gray lane $lane" 0 "[llength $delays] bits from the write pointer, [llength $strangers] from elsewhere [lrange $strangers 0 1]"
    continue
  }
  set longest [tcl::mathfunc::max {*}$delays]
  set spread [expr {$longest - [tcl::mathfunc::min {*}$delays]}]
  result "gray_delay lane $lane" [expr {$longest <= $::env(GRAY_DELAY_LIMIT)}] \
    [format "%.1f ps at most over %d bits, limit %s ps" $longest [llength $delays] $::env(GRAY_DELAY_LIMIT)]
  result "gray_spread lane $lane" [expr {$spread <= $::env(GRAY_SPREAD_LIMIT)}] \
    [format "%.1f ps, limit %s ps" $spread $::env(GRAY_SPREAD_LIMIT)]
}

verdict [file rootname [file tail [info script]]]
