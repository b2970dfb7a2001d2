# ==============================================================================
# report_lane_budget.tcl
# Pointer delay and clock skews of the lane buffers
# ==============================================================================

set ::corner_names {slow fast}
source $::env(FLOW_DIR)/late_setup.tcl
source $::env(FLOW_DIR)/report_setup.tcl

load_final_layout

# Register shapes of the RTL at the level's depth
set lanes        {0 1 2 3}
set pointer_bits 5
set depth        $::env(LANE_BUFFER_DEPTH)
set entry_bits   66

# Figure lines go to the log and to the report table
proc figure {name value unit corner detail} {
  set line [format "NOTE  %-9s %8.1f %-5s  %-4s  %s" $name $value $unit $corner $detail]
  lappend ::report_lines $line
  puts $line
}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Cells matching a pattern, grouped by lane as {indices cell}. A name that
# the form does not parse is returned as a stranger.
proc lane_registers {pattern form} {
  set groups [dict create]
  set strangers {}
  foreach cell [get_cells -quiet $pattern] {
    set name [get_full_name $cell]
    set indices [lassign [regexp -inline $form $name] match lane]
    if {$match eq ""} {
      lappend strangers $name
    } else {
      dict lappend groups $lane [list $indices $cell]
    }
  }
  return [list $groups $strangers]
}

# Every lane must hold each index tuple of the grid exactly once
proc check_grid {label groups strangers sizes} {
  set grid {{}}
  foreach size $sizes {
    set longer {}
    foreach tuple $grid {
      for {set index 0} {$index < $size} {incr index} {
        lappend longer [concat $tuple $index]
      }
    }
    set grid $longer
  }
  set total 0
  set faults {}
  foreach lane [lsort -integer [dict keys $groups]] {
    set tuples {}
    foreach register [dict get $groups $lane] {
      lappend tuples [lindex $register 0]
    }
    incr total [llength $tuples]
    if {$lane ni $::lanes} {
      lappend faults "lane $lane is not a lane"
    } elseif {[lsort $tuples] ne [lsort $grid]} {
      lappend faults "lane $lane holds [llength $tuples]"
    }
  }
  foreach lane $::lanes {
    if {![dict exists $groups $lane]} {
      lappend faults "lane $lane holds none"
    }
  }
  if {[llength $strangers]} {
    lappend faults "[llength $strangers] unparsed names [lrange $strangers 0 1]"
  }
  set shape "[join $sizes { x }] on each of [llength $::lanes] lanes"
  if {[llength $faults]} {
    result $label 0 "$total registers, [join $faults {, }], expected $shape"
  } else {
    result $label 1 "$total registers, $shape"
  }
}

lassign [lane_registers *.u_reader.g_pointer_sync*.u_sync.u_stage0 \
  {^g_lane_rx\[([0-9]+)\]\..*\.g_pointer_sync\[([0-9]+)\]\.u_sync\.u_stage0$}] stages stage_strangers
lassign [lane_registers *.u_writer.write_gray* \
  {^g_lane_rx\[([0-9]+)\]\..*\.u_writer\.write_gray\[([0-9]+)\]}] pointers pointer_strangers
lassign [lane_registers *.u_writer.entry* \
  {^g_lane_rx\[([0-9]+)\]\..*\.u_writer\.entry\[([0-9]+)\]\[([0-9]+)\]}] entries entry_strangers

check_grid "first stages" $stages $stage_strangers $pointer_bits
check_grid "pointer registers" $pointers $pointer_strangers $pointer_bits
check_grid "entry registers" $entries $entry_strangers [list $depth $entry_bits]

# ------------------------------------------------------------------------------
# Pointer bus delay
# ------------------------------------------------------------------------------

# Each bit is timed as its bound times it, from the launch edge at its own
# lane's write pointer register with clock latency ignored, to the first
# stage, late and derated at the slow corner
set bus_delay {}
set timed 0
set strangers {}
foreach lane [lsort -integer [dict keys $stages]] {
  foreach register [dict get $stages $lane] {
    lassign $register bit cell
    set pin [get_pins [get_full_name $cell]/D]
    set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
    if {$path eq ""} {
      lappend strangers "[get_full_name $pin] unconstrained"
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    if {![string match "g_lane_rx\\\[$lane\\\].*.u_writer.write_gray*" $start]} {
      lappend strangers $start
      continue
    }
    incr timed
    set delay [get_property $path arrival]
    if {$bus_delay eq "" || $delay > [lindex $bus_delay 0]} {
      set bus_delay [list $delay $lane $bit [get_property $path startpoint]]
    }
  }
}
if {[llength $strangers]} {
  result "pointer paths" 0 "$timed bits from their lane's write pointer, [llength $strangers] not [lrange $strangers 0 1]"
} else {
  result "pointer paths" [expr {$timed > 0}] "$timed bits from their lane's write pointer"
}
if {$bus_delay ne ""} {
  lassign $bus_delay delay lane bit start
  figure B $delay ps slow "lane $lane bit $bit, from [get_full_name [get_cells -of_objects $start]]"
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Arrivals are taken midway between early and late, as the clock report
# takes skew, so the derates stay out of c and r. A register reached by no
# clock, by more than one or by another than its own is unread.
proc clock_arrival {cell clock corner} {
  set pin [get_pins -of_objects $cell -filter "is_register_clock"]
  if {[llength $pin] != 1} {
    return {}
  }
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set rising [regexp -all -inline {\((\S+) \^\) r ([0-9.-]+):([0-9.-]+)} $text]
  if {[llength $rising] != 4 || [lindex $rising 1] ne $clock} {
    return {}
  }
  return [expr {([lindex $rising 2] + [lindex $rising 3]) / 2.0}]
}

# Arrivals of a register list at a corner as {arrival name}, sorted
proc arrivals {registers clock corner} {
  set times {}
  foreach register $registers {
    set cell [lindex $register 1]
    set arrival [clock_arrival $cell $clock $corner]
    if {$arrival eq ""} {
      incr ::unread
    } else {
      lappend times [list $arrival [get_full_name $cell]]
    }
  }
  return [lsort -real -index 0 $times]
}

set unread 0
set read 0

# Core clock skew over the first stages of every lane
set stage_list {}
foreach lane [dict keys $stages] {
  lappend stage_list {*}[dict get $stages $lane]
}
set core_skew {}
foreach corner $::corner_names {
  set times [arrivals $stage_list core_clk $corner]
  incr read [llength $times]
  if {[llength $times] == 0} {
    continue
  }
  set skew [expr {[lindex $times end 0] - [lindex $times 0 0]}]
  if {$core_skew eq "" || $skew > [lindex $core_skew 0]} {
    set core_skew [list $skew $corner [lindex $times 0] [lindex $times end]]
  }
}
if {$core_skew ne ""} {
  lassign $core_skew skew corner earliest latest
  figure c $skew ps $corner [format "earliest %s at %.1f ps, latest %s at %.1f ps" \
    [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0]]
}

# The rx skew of a lane is the widest gap between any of its pointer
# registers and any of its entry registers, in either order. The tolerated
# skew is given at the pins, so the spread of the lanes' mean entry
# arrivals adds to the skew that the buffers see.
set rx_skews [dict create]
set lane_means [dict create]
foreach lane $lanes {
  if {![dict exists $pointers $lane] || ![dict exists $entries $lane]} {
    continue
  }
  foreach corner $::corner_names {
    set pointer_times [arrivals [dict get $pointers $lane] rx_clk$lane $corner]
    set entry_times [arrivals [dict get $entries $lane] rx_clk$lane $corner]
    incr read [expr {[llength $pointer_times] + [llength $entry_times]}]
    if {[llength $pointer_times] == 0 || [llength $entry_times] == 0} {
      continue
    }
    set total 0.0
    foreach time $entry_times {
      set total [expr {$total + [lindex $time 0]}]
    }
    dict set lane_means $corner $lane [expr {$total / [llength $entry_times]}]
    set late_pointer [expr {[lindex $pointer_times end 0] - [lindex $entry_times 0 0]}]
    set late_entry [expr {[lindex $entry_times end 0] - [lindex $pointer_times 0 0]}]
    if {$late_pointer >= $late_entry} {
      set skew [list $late_pointer $corner [lindex $pointer_times end] [lindex $entry_times 0]]
    } else {
      set skew [list $late_entry $corner [lindex $pointer_times 0] [lindex $entry_times end]]
    }
    if {![dict exists $rx_skews $lane] || [lindex $skew 0] > [lindex [dict get $rx_skews $lane] 0]} {
      dict set rx_skews $lane $skew
    }
  }
}
dict for {lane skew} $rx_skews {
  lassign $skew value corner pointer entry
  figure "r lane $lane" $value ps $corner [format "pointer %s at %.1f ps, entry %s at %.1f ps" \
    [lindex $pointer 1] [lindex $pointer 0] [lindex $entry 1] [lindex $entry 0]]
}

set lane_spread {}
dict for {corner means} $lane_means {
  if {[dict size $means] != [llength $lanes]} {
    continue
  }
  set values [dict values $means]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  if {$lane_spread eq "" || $spread > [lindex $lane_spread 0]} {
    set lane_spread [list $spread $corner]
  }
}
if {$lane_spread ne ""} {
  figure d [lindex $lane_spread 0] ps [lindex $lane_spread 1] "spread of the lanes' mean entry arrivals"
}

result "clock arrivals" [expr {$unread == 0 && $read > 0}] \
  "$read register clocks read at [llength $::corner_names] corners, $unread unread"

# ------------------------------------------------------------------------------
# Budget
# ------------------------------------------------------------------------------

# At the tolerated skew the margin is T - B - c - 2r - w, less the 0.6 ps
# that rx clocks 600 ppm fast gain over each of the early lane's D - 1
# words. Between SKP ordered sets they gain 0.6 ps a data word, which bounds
# the interval to N = (T - B - c - 2r - w - (D - 1) x 0.6) / 0.6 words. T is
# the time from the tolerated skew of D - 3 ns to D - 2 core periods, the
# skew from which a lane may overflow, so 1 ns at the SDC's 1 ns period. At
# the 663 ps limit the margin is 0.309 ns and N is 515 words at depth 6, and
# 0.308 ns and 513 words at depth 8, both above the transmitter's 512. The
# lanes' spread d counts in the sum, since the skew is tolerated at the pins.
set missing {}
if {$bus_delay eq ""} {
  lappend missing B
}
if {$core_skew eq ""} {
  lappend missing c
}
if {$lane_spread eq ""} {
  lappend missing d
}
foreach lane $lanes {
  if {![dict exists $rx_skews $lane]} {
    lappend missing "r lane $lane"
  }
}

if {[llength $missing]} {
  result "lane budget" 0 "not measured: [join $missing {, }]"
} else {
  set rx_skew {}
  dict for {lane skew} $rx_skews {
    if {$rx_skew eq "" || [lindex $skew 0] > [lindex $rx_skew 0]} {
      set rx_skew [list [lindex $skew 0] $lane]
    }
  }
  set window [expr {double($::env(LANE_CAPTURE_WINDOW))}]
  set limit [expr {double($::env(LANE_BUDGET_LIMIT))}]
  set period [get_property [get_clocks core_clk] period]
  set spacing [expr {($depth - 2) * $period - ($depth - 3) * 1000.0}]
  set drift [expr {600e-6 * $period}]
  set early [expr {($depth - 1) * $drift}]
  set sum [expr {[lindex $bus_delay 0] + [lindex $core_skew 0] + 2.0 * [lindex $rx_skew 0] + [lindex $lane_spread 0]}]
  set interval [expr {($spacing - $sum - $window - $early) / $drift}]
  set shortest [expr {($spacing - $limit - $window - $early) / $drift}]
  figure N $interval words "" [format "(%.0f - B - c - 2r - d - %.0f - %.1f) / %.1f at depth %d, r of lane %d" \
    $spacing $window $early $drift $depth [lindex $rx_skew 1]]
  result "lane budget" [expr {$sum <= $limit}] [format "B + c + 2r + d = %.1f ps, limit %.0f ps, N = %.1f words, at least %.0f" \
    $sum $limit $interval $shortest]
}

verdict [file rootname [file tail [info script]]]
