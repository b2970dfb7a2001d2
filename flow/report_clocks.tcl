# ==============================================================================
# report_clocks.tcl
# Insertion delay and skew of each clock domain
# ==============================================================================

set ::corner_names {slow typical fast}
source $::env(FLOW_DIR)/late_setup.tcl
source $::env(FLOW_DIR)/report_setup.tcl

load_final_layout

# ------------------------------------------------------------------------------
# Arrivals at the sinks
# ------------------------------------------------------------------------------

# Sinks are the clock pins of registers and SRAMs, not of clock gates, that
# the clock reaches in the functional mode; one that no clock reaches counts
# as unread. The insertion delay is the latest late arrival from the clock
# port, derates included. Skew is the spread of the arrivals midway between
# early and late, which leaves the derates out.
proc sink_pins {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set gate 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  return $sinks
}

set limits [dict create core_clk $::env(INSERTION_LIMIT) rx_clk0 $::env(INSERTION_LIMIT) \
  rx_clk1 $::env(INSERTION_LIMIT) rx_clk2 $::env(INSERTION_LIMIT) rx_clk3 $::env(INSERTION_LIMIT)]
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 pclk} {
  set sinks [sink_pins $clock]
  foreach corner $::corner_names {
    set latest 0.0
    set middles {}
    set unread 0
    foreach pin $sinks {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {[regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
        set latest [expr {max($latest, $late)}]
        lappend middles [expr {($early + $late) / 2.0}]
      } elseif {![regexp {\(\S+ [\^v]\) r} $text]} {
        incr unread
      }
    }
    if {[llength $middles] == 0 || $unread > 0} {
      result "$clock $corner" 0 "[llength $sinks] sinks, $unread without an arrival"
      continue
    }
    set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    if {[dict exists $limits $clock]} {
      result "insertion $clock $corner" [expr {$latest <= [dict get $limits $clock]}] \
        [format "%.1f ps at most over %d sinks, limit %s ps" $latest [llength $middles] [dict get $limits $clock]]
    } else {
      puts [format "NOTE  insertion %s %s: %.1f ps at most over %d sinks, no limit" $clock $corner $latest [llength $middles]]
    }
    result "skew $clock $corner" [expr {$skew <= $::env(SKEW_LIMIT)}] \
      [format "%.1f ps, limit %s ps" $skew $::env(SKEW_LIMIT)]
  }
}

verdict [file rootname [file tail [info script]]]
