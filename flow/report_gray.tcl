# ==============================================================================
# report_gray.tcl
# Gray pointer bus delay and spread per lane
# ==============================================================================

set ::corner_names {slow fast}
source $::env(FLOW_DIR)/late_setup.tcl
source $::env(FLOW_DIR)/report_setup.tcl

load_final_layout

# ------------------------------------------------------------------------------
# Bus bits
# ------------------------------------------------------------------------------

# Each bit is timed as its bound times it, from the launch edge at the write
# pointer register with clock latency ignored, to the first synchronizer
# stage, late and derated. The spread compares the late delays of one lane
# at one corner.
set bits_file $reports/report_gray_bits.rpt
if {[info exists ::env(REPORT_CASE)]} {
  file mkdir $reports/cases
  set bits_file $reports/cases/[file rootname [file tail $::env(REPORT_CASE)]]_bits.rpt
}
set bits_channel [open $bits_file w]
puts $bits_channel [format "%-5s %-4s %-7s %9s  %s" lane bit corner delay_ps startpoint]

foreach lane {0 1 2 3} {
  foreach corner $::corner_names {
    set delays {}
    set strangers {}
    foreach pin [get_pins *.u_reader.g_pointer_sync*.u_stage0/D] {
      set name [get_full_name $pin]
      if {[string first "g_lane_rx\[$lane\]." $name] != 0} {
        continue
      }
      set path [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0]
      set start [get_full_name [get_property $path startpoint]]
      if {![string match "*u_writer.write_gray*" $start]} {
        lappend strangers $start
        continue
      }
      set delay [get_property $path arrival]
      lappend delays $delay
      regexp {g_pointer_sync\[([0-9]+)\]} $name -> bit
      puts $bits_channel [format "%-5d %-4d %-7s %10.3f  %s" $lane $bit $corner $delay $start]
    }
    if {[llength $delays] == 0 || [llength $strangers] > 0} {
      result "gray lane $lane $corner" 0 \
        "[llength $delays] bits from the write pointer, [llength $strangers] from elsewhere [lrange $strangers 0 1]"
      continue
    }
    set longest [tcl::mathfunc::max {*}$delays]
    set spread [expr {$longest - [tcl::mathfunc::min {*}$delays]}]
    set label "lane $lane"
    if {$corner ne "slow"} {
      set label "lane $lane $corner"
    }
    result "gray_delay $label" [expr {$longest <= $::env(GRAY_DELAY_LIMIT)}] \
      [format "%.1f ps at most over %d bits, limit %s ps" $longest [llength $delays] $::env(GRAY_DELAY_LIMIT)]
    result "gray_spread $label" [expr {$spread <= $::env(GRAY_SPREAD_LIMIT)}] \
      [format "%.1f ps, limit %s ps" $spread $::env(GRAY_SPREAD_LIMIT)]
  }
}
close $bits_channel

verdict [file rootname [file tail [info script]]]
