# ==============================================================================
# clock_gates.tcl
# Clock gates placed and copied among their registers
# ==============================================================================

# The tree builder puts each clock gate at the centre of its registers. The
# flit receive gates each clock a beat whose registers lie in the upper
# block and along the bottom bar, so that centre falls on the notch floor,
# and every gated branch then runs some 100 um back into both. Each gate is
# copied here once for every group of its registers that lies apart from
# the others, and every copy is placed at the median of its own group.

# ------------------------------------------------------------------------------
# Sink groups
# ------------------------------------------------------------------------------

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Points are {x y iterm}, in microns
proc group_centre {points} {
  return [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]
}

# Two medians, seeded by the halves along the longer side. A split that
# would leave either part short of the least group is not made.
proc split_group {points least} {
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]

  for {set round 0} {$round < 20} {incr round} {
    lassign [group_centre [lindex $parts 0]] x0 y0
    lassign [group_centre [lindex $parts 1]] x1 y1
    set first {}
    set second {}
    foreach point $points {
      lassign $point x y
      if {abs($x - $x0) + abs($y - $y0) <= abs($x - $x1) + abs($y - $y1)} {
        lappend first $point
      } else {
        lappend second $point
      }
    }
    if {[llength $first] < $least || [llength $second] < $least || [list $first $second] eq $parts} {
      break
    }
    set parts [list $first $second]
  }
  return $parts
}

# A group is split in two while the medians of its parts lie farther apart
# than the limit, and both parts keep the least group
proc sink_groups {points apart least} {
  set open [list $points]
  set groups {}
  while {[llength $open]} {
    set points [lindex $open 0]
    set open [lrange $open 1 end]
    if {[llength $points] >= 2 * $least} {
      lassign [split_group $points $least] first second
      lassign [group_centre $first] x0 y0
      lassign [group_centre $second] x1 y1
      if {[llength $first] >= $least && [llength $second] >= $least && abs($x0 - $x1) + abs($y0 - $y1) > $apart} {
        lappend open $first $second
        continue
      }
    }
    lappend groups $points
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}

proc farthest {x y points} {
  set distance 0.0
  foreach point $points {
    set distance [expr {max($distance, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
  }
  return $distance
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Gates of the clock
# ------------------------------------------------------------------------------

# Gates are found by their library cell's function, and belong to the clock
# that reaches their clock pin
set gate_clock $::env(CLOCK_GATE_CLOCK)
set clock_gates {}
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
  set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
  if {[llength $clock_pin] == 1 && $gate_clock in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
    lappend clock_gates [sta::sta_to_db_inst $cell]
  }
}
stop_unless {[llength $clock_gates] > 0} "no $gate_clock clock gates found"

# ------------------------------------------------------------------------------
# Copies and placement
# ------------------------------------------------------------------------------

# A copy takes every input and supply net of its gate, the enable and test
# enable among them, and drives the registers of its own group. The gate
# that the RTL names is the weakest size. Behind it the tree builder put a
# buffer ahead of the group's leaf buffers, and fed the gate early through
# branches of its own, so every gate and copy is given a stronger size.
set gate_cell ""
if {$::env(CLOCK_GATE_CELL) ne ""} {
  set gate_cell [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  stop_unless {$gate_cell ne "NULL"} "no cell $::env(CLOCK_GATE_CELL)"
}
set gate_copies 0
foreach gate $clock_gates {
  set outputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  set output [lindex $outputs 0]
  set fault [expr {[llength $outputs] == 1 ? "an unconnected output" : "[llength $outputs] outputs"}]
  stop_unless {[llength $outputs] == 1 && [$output getNet] ne "NULL"} "[$gate getName] has $fault"
  set gated_net [$output getNet]
  set points {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      stop_unless {$found && [[$iterm getInst] isPlaced]} "no place for [[$iterm getInst] getName]"
      lappend points [list {*}[microns $x $y] $iterm]
    }
  }
  stop_unless {[llength $points] > 0} "[$gate getName] drives nothing"
  lassign [inst_centre $gate] start_x start_y
  set start_reach [farthest $start_x $start_y $points]

  set groups [sink_groups $points $::env(CLOCK_GATE_APART) $::env(CLOCK_GATE_LEAST_SINKS)]
  set placed {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    if {$index == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach iterm [$gate getITerms] {
        if {$iterm ne $output && [$iterm getNet] ne "NULL"} {
          [$inst findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $net setSigType [$gated_net getSigType]
      [$inst findITerm [[$output getMTerm] getName]] connect $net
      foreach point $group {
        set load [lindex $point 2]
        $load disconnect
        $load connect $net
      }
      incr gate_copies
    }
    if {$gate_cell ne ""} {
      $inst swapMaster $gate_cell
    }
    lassign [group_centre $group] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
      [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    lappend placed [list $inst $group]
  }
  dict set ::gate_groups $gate $placed
  puts [format "cts: %s, %d sinks, %d groups, farthest sink %.1f um from (%.1f, %.1f)" [$gate getName] \
    [llength $points] [llength $groups] $start_reach $start_x $start_y]
}

# Gates that land in a fence or on another cell move to the nearest legal
# site. Every other cell is legal from placement and stays. The tree
# builder would move a placed gate back to the centre of all its
# registers, so the gates are then held firm.
detailed_placement
foreach gate $clock_gates {
  foreach entry [dict get $::gate_groups $gate] {
    lassign $entry inst group
    $inst setPlacementStatus FIRM
    lassign [inst_centre $inst] x y
    puts [format "cts:   %-60s %3d sinks at (%6.1f, %6.1f), farthest %5.1f um" [$inst getName] [llength $group] \
      $x $y [farthest $x $y $group]]
  }
}
puts "cts: [llength $clock_gates] $gate_clock clock gates, $gate_copies copies"
