# ==============================================================================
# report_holdbuffers.tcl
# Hold buffers counted by scene, domains and endpoint
# ==============================================================================

source $::env(FLOW_DIR)/late_setup.tcl
source $::env(FLOW_DIR)/report_setup.tcl
source $::env(FLOW_DIR)/clock_domains.tcl

if {![info exists ::env(REPORT_STAGE)]} {
  set ::env(REPORT_STAGE) 6_final
}
set stage $::env(REPORT_STAGE)
read_db $results/$stage.odb
load_modes

# The routed stages carry their extraction, the tree stage only placement
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} elseif {$stage eq "4_cts"} {
  estimate_parasitics -placement
} else {
  error "no parasitics for $stage in $results"
}
apply_case

set block [ord::get_db_block]
set roots [find_clock_roots $block]

# ------------------------------------------------------------------------------
# Buffers and their endpoints
# ------------------------------------------------------------------------------

# The hold repair names every cell it adds hold<N>, at each stage that runs
# it. A buffer counts once, for the endpoint and scene that need the largest
# share of the buffers' delay among the endpoints it reaches.
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend buffers $inst
  }
}

set faults {}
proc fault {text} {
  lappend ::faults $text
}

proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return "output port"
  }
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} {
    return "SRAM input"
  }
  switch -- [get_property $pin lib_pin_name] {
    D       { return D }
    SI      { return SI }
    SE      { return SE }
    ENA     { return "gate enable" }
    RESETN  -
    SETN    { return "async reset" }
  }
  return ""
}

# Worst hold path of an endpoint in every scene, as scene, slack, start,
# capture clock and the delay of the hold buffers on it. The slack less that
# delay is what the endpoint would have on the final wires without them, and
# the scene that needs the largest share of the delay is the one the buffers
# are there for.
set scene_paths [dict create]
proc endpoint_paths {pin} {
  set key [get_full_name $pin]
  if {[dict exists $::scene_paths $key]} {
    return [dict get $::scene_paths $key]
  }
  set paths {}
  foreach scene $::scene_names {
    set path_end [lindex [find_timing_paths -to $pin -path_delay min -scene $scene] 0]
    if {$path_end eq ""} {
      continue
    }
    set added 0.0
    set previous ""
    foreach point [get_property $path_end points] {
      set arrival [get_property $point arrival]
      if {$previous ne "" && [regexp {^hold[0-9]+/Y$} [get_full_name [get_property $point pin]]]} {
        set added [expr {$added + $arrival - $previous}]
      }
      set previous $arrival
    }
    set slack [get_property $path_end slack]
    set share [expr {$added > 0 ? ($added - $slack) / $added : ($slack < 0 ? 1.0 : 0.0)}]
    lappend paths [list $scene $slack $share [get_property $path_end startpoint] [get_property $path_end endpoint_clock] \
      [expr {$slack - $added}]]
  }
  dict set ::scene_paths $key $paths
  return $paths
}

# Functional domain of a register or SRAM pin, or of the clock that times a
# port in the functional mode, or in shift mode where only that times it
proc pin_domain {pin paths} {
  if {[get_property $pin is_port]} {
    set clocks {}
    foreach path $paths {
      lassign $path scene slack share start clock
      if {$clock ne ""} {
        lappend clocks [expr {$scene in $::corner_names ? 0 : 1}] [get_name $clock]
      }
    }
    if {[llength $clocks] == 0} {
      return ""
    }
    return "[lindex [lsort -stride 2 -index 0 -integer $clocks] 1] port"
  }
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  foreach name {CLK clk} {
    set clock_pin [$inst findITerm $name]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      return [domain_of $::roots [$clock_pin getNet]]
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

set classes [dict create]
set endpoints [dict create]
foreach inst $buffers {
  set name [$inst getName]
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    fault "$name drives no net"
    continue
  }
  set reached [get_fanout -from [get_pins $name/Y] -endpoints_only]
  set worst ""
  set least_bare ""
  foreach pin $reached {
    if {[get_property $pin direction] ni {input output} || [get_full_name $pin] eq "$name/Y"} {
      continue
    }
    foreach path [endpoint_paths $pin] {
      lassign $path scene slack share start clock bare
      if {$worst eq "" || $share > [lindex $worst 2]} {
        set worst [list $pin $scene $share $start]
      }
      if {$least_bare eq "" || $bare < $least_bare} {
        set least_bare $bare
      }
    }
  }
  if {$worst eq ""} {
    fault "$name reaches no endpoint with a hold check"
    continue
  }
  lassign $worst pin scene share start

  set kind [endpoint_kind $pin]
  set capture [pin_domain $pin [endpoint_paths $pin]]
  if {[get_property $start is_port]} {
    set launch "input port"
  } else {
    set launch [pin_domain $start {}]
  }
  foreach {field value} [list kind $kind capture $capture launch $launch] {
    if {$value eq ""} {
      fault "$name: no $field for [get_full_name $pin] from [get_full_name $start]"
    }
  }
  if {$kind eq "" || $capture eq "" || $launch eq ""} {
    continue
  }
  if {$least_bare < 0} {
    set needed needed
  } elseif {$least_bare < $::env(HOLD_MARGIN)} {
    set needed margin
  } else {
    set needed spare
  }
  dict incr classes [list $scene $launch $capture $kind $needed]
  dict set endpoints [get_full_name $pin] [list $scene $launch $capture $kind $needed]
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

set counted [tcl::mathop::+ 0 {*}[dict values $classes]]
set lines {}
lappend lines "Hold buffers of $stage by the scene that needs them most at their endpoint."
lappend lines "Without its buffers an endpoint would fail hold (needed), meet it within the repair's margin of\
  $::env(HOLD_MARGIN) ps (margin) or meet the margin too (spare)."
lappend lines ""
lappend lines [format "%-10s %-12s %-12s %-12s %-7s %7s %9s" scene launch capture endpoint need buffers endpoints]
set rows {}
dict for {class count} $classes {
  set reached 0
  dict for {endpoint endpoint_class} $endpoints {
    if {$endpoint_class eq $class} {
      incr reached
    }
  }
  lappend rows [list {*}$class $count $reached]
}
foreach row [lsort -integer -decreasing -index 5 $rows] {
  lappend lines [format "%-10s %-12s %-12s %-12s %-7s %7d %9d" {*}$row]
}
lappend lines [format "%-10s %-12s %-12s %-12s %-7s %7d %9d" total "" "" "" "" $counted [dict size $endpoints]]

# Totals along each field of the class
foreach {index title} {0 scene 1 launch 2 capture 3 endpoint 4 need} {
  set totals [dict create]
  dict for {class count} $classes {
    dict incr totals [lindex $class $index] $count
  }
  lappend lines "" [format "%-20s %7s" $title buffers]
  foreach key [lsort [dict keys $totals]] {
    lappend lines [format "%-20s %7d" $key [dict get $totals $key]]
  }
}

set channel [open [report_file hold_buffers_$stage.rpt] w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# A class for the targets is a launch, capture and endpoint kind over every
# scene and need. The PIPE inputs of the four lanes form one class, held to
# HOLD_PIPE_LIMIT. Every other class is held to its count in the reference
# table, a class missing there to none.
proc class_key {launch capture kind} {
  if {$launch eq "input port" && [string match rx_clk* $capture] && $kind eq "D"} {
    return "input port,rx_clk0-3,D"
  }
  return "$launch,$capture,$kind"
}

set class_totals [dict create]
dict for {class count} $classes {
  lassign $class scene launch capture kind needed
  dict incr class_totals [class_key $launch $capture $kind] $count
}
set channel [open [report_file hold_classes_$stage.csv] w]
puts $channel "launch,capture,endpoint,buffers"
foreach key [lsort [dict keys $class_totals]] {
  puts $channel "$key,[dict get $class_totals $key]"
}
close $channel

set reference [dict create]
set channel [open $::env(HOLD_REFERENCE)]
while {[gets $channel header] >= 0 && [string match #* $header]} {}
stop_unless {$header eq "launch,capture,endpoint,buffers"} "unreadable reference $::env(HOLD_REFERENCE)"
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  stop_unless {[llength $fields] == 4 && [string is integer -strict [lindex $fields 3]]} \
    "unreadable line in $::env(HOLD_REFERENCE): $line"
  dict set reference [join [lrange $fields 0 2] ,] [lindex $fields 3]
}
close $channel
stop_unless {[dict exists $reference "input port,rx_clk0-3,D"]} "no PIPE-input class in $::env(HOLD_REFERENCE)"

set pipe_key "input port,rx_clk0-3,D"
set pipe_count [expr {[dict exists $class_totals $pipe_key] ? [dict get $class_totals $pipe_key] : 0}]
result pipe_inputs [expr {$pipe_count <= $::env(HOLD_PIPE_LIMIT)}] \
  "$pipe_count hold buffers on the PIPE inputs, limit $::env(HOLD_PIPE_LIMIT), [dict get $reference $pipe_key] in the reference"

set grown {}
dict for {key count} $class_totals {
  if {$key eq $pipe_key} {
    continue
  }
  set limit [expr {[dict exists $reference $key] ? [dict get $reference $key] : 0}]
  if {$count > $limit} {
    lappend grown "$key $count (reference $limit)"
  }
}
result other_classes [expr {[llength $grown] == 0}] [expr {[llength $grown] ? \
  "[llength $grown] classes above the reference: [join $grown {; }]" : "no class above the reference"}]

# Placed cells as sign-off counts them: no filler, decap, tap or macro.
# The spares count towards the limit.
set placed 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr placed
    if {[string first $::env(SPARE_PREFIX) [$inst getName]] == 0} {
      incr spares
    }
  }
}
result placed_cells [expr {$placed <= $::env(PLACED_CELLS_LIMIT)}] \
  "$placed placed cells with $spares spares, limit $::env(PLACED_CELLS_LIMIT)"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# A buffer that is not classed fails the count, and so does a design in
# which no hold buffer is found
foreach text [lrange $faults 0 9] {
  puts "  $text"
}
result classified [expr {[llength $faults] == 0 && [llength $buffers] > 0 && $counted == [llength $buffers]}] \
  "$counted of [llength $buffers] hold buffers classed, [llength $faults] not"

verdict [file rootname [file tail [info script]]]
