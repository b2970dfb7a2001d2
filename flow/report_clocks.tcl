# ==============================================================================
# report_clocks.tcl
# Insertion delay, skew and gated branches of the clocks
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

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------

# Clock gates are found by their library cell. A gate and its copies share
# the sources of their enable and test enable, and are counted as one gate.
# A source is found through the buffers and inverters that repair may have
# put on the enable nets since the copies were made. Its branch
# is the gate's output net with every net below it through buffers and
# inverters, and the branch's length is the routed wire of those nets. The
# reach is the farthest sink from the output pin of the gate or copy that
# drives it. A branch net without wire, or a gate that reaches no sink,
# fails.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc signal_source {pin} {
  set inverted 0
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports]} {
      return [list [get_full_name $ports] $inverted]
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return [list [get_full_name $net] $inverted]
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![get_property $cell is_buffer]} {
      return [list [get_full_name $driver] $inverted]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return [list [get_full_name $net] $inverted]
}

proc gated_branch {output} {
  set wire 0
  set buffers 0
  set sinks {}
  set unrouted {}
  set open [list [get_nets -of_objects $output]]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    set routed [[sta::sta_to_db_net $net] getWire]
    if {$routed eq "NULL"} {
      lappend unrouted [get_full_name $net]
    } else {
      incr wire [$routed getLength]
    }
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffers
        lappend open [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return [list [expr {$wire / double($::dbu)}] $buffers $sinks $unrouted]
}

set gate_clock $::env(CLOCK_GATE_CLOCK)
set gates [dict create]
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
  set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
  if {[llength $clock_pin] != 1 || $gate_clock ni [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
    continue
  }
  set enables {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {$pin ne $clock_pin} {
      lappend enables [signal_source $pin]
    }
  }
  dict lappend gates [lsort $enables] $cell
}

set rows {}
set cells 0
set total_sinks 0
set total_wire 0.0
set longest_reach 0.0
set unrouted {}
set empty {}
dict for {enables copies} $gates {
  set names [lsort [lmap cell $copies {get_full_name $cell}]]
  set wire 0.0
  set buffers 0
  set sink_count 0
  set reach 0.0
  foreach cell $copies {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    lassign [gated_branch $output] copy_wire copy_buffers sinks copy_unrouted
    lassign [pin_location $output] x y
    foreach sink $sinks {
      lassign [pin_location $sink] sink_x sink_y
      set reach [expr {max($reach, abs($sink_x - $x) + abs($sink_y - $y))}]
    }
    set wire [expr {$wire + $copy_wire}]
    incr buffers $copy_buffers
    incr sink_count [llength $sinks]
    lappend unrouted {*}$copy_unrouted
  }
  if {$sink_count == 0} {
    lappend empty [lindex $names 0]
  }
  lappend rows [format "%-56s %6d %6d %8d %9.1f %9.1f" [lindex $names 0] [llength $copies] $sink_count $buffers $wire $reach]
  incr cells [llength $copies]
  incr total_sinks $sink_count
  set total_wire [expr {$total_wire + $wire}]
  set longest_reach [expr {max($longest_reach, $reach)}]
}

set table [list "Gated branches of $gate_clock" \
  [format "%-56s %6s %6s %8s %9s %9s" gate cells sinks buffers "wire um" "reach um"] {*}[lsort $rows]]
foreach line $table {
  lappend ::report_lines $line
  puts $line
}
if {[dict size $gates] == 0} {
  result "gated branches $gate_clock" 0 "no clock gate found"
} elseif {[llength $unrouted] || [llength $empty]} {
  set faults {}
  if {[llength $unrouted]} {
    lappend faults "[llength $unrouted] branch nets without wire, first [lindex $unrouted 0]"
  }
  if {[llength $empty]} {
    lappend faults "[llength $empty] gates without sinks, first [lindex $empty 0]"
  }
  result "gated branches $gate_clock" 0 [join $faults ", "]
} else {
  result "gated branches $gate_clock" 1 [format "%d gates in %d cells, %d sinks, %.1f um of wire, reach %.1f um at most" \
    [dict size $gates] $cells $total_sinks $total_wire $longest_reach]
}

verdict [file rootname [file tail [info script]]]
