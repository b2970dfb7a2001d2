# ==============================================================================
# views.tcl
# Timing, abstract, parasitic and constraint views
# ==============================================================================

set session_start [clock milliseconds]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set corner_views [dict create slow LIB_FILES_SLOW typical LIB_FILES_TYPICAL fast LIB_FILES_FAST]
set mode_constraints [dict create func SDC_FUNC shift SDC_SHIFT]
if {![dict exists $corner_views $corner] || ![dict exists $mode_constraints $mode]} {
  error "views: no corner $corner or mode $mode"
}
set constraints $::env([dict get $mode_constraints $mode])

proc finish {} {
  puts [format "views: %s %s session took %.0f s" $::mode $::corner \
    [expr {([clock milliseconds] - $::session_start) / 1000.0}]]
  exit
}

# Only this corner's views are loaded. With a second corner in the session
# the model takes the slow delays at every corner.
set slow_views $::env(LIB_FILES_SLOW)
set ::env(LIB_FILES_SLOW) {}
source $::env(FLOW_DIR)/setup.tcl
set ::env(LIB_FILES_SLOW) $slow_views
foreach lib $::env([dict get $corner_views $corner]) {
  read_liberty $lib
}

set top $::env(DESIGN_TOP)
set views $results/views
file mkdir $views

read_db $results/6_final.odb
read_spef $results/6_final.spef

# Port budgets count from the built tree
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The port drivers are skipped while the constraints are read, so that no
# arc carries a driver's delay. The top times its own drivers.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $constraints
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

puts [format "views: %s %s setup slack %.1f ps, hold slack %.1f ps" $mode $corner \
  [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $views/${top}_${mode}_$corner.lib
puts "views: $mode $corner timing model written"

if {$corner ne "slow"} {
  finish
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A first new mode replaces the model's constraints, and the constraints
# are read again with their port drivers
set_mode $mode
read_sdc $constraints
set_propagated_clock [all_clocks]
write_sdc -mode $mode $views/${top}_$mode.sdc
puts "views: $mode constraints written"

if {$mode ne "func"} {
  finish
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# The outline cut into horizontal slabs, one rectangle each span
proc outline_boxes {points} {
  set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set boxes {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set middle [expr {($y0 + $y1) / 2.0}]
    set crossings {}
    foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
      lassign $a ax ay
      lassign $b bx by
      if {$ax == $bx && ($ay > $middle) != ($by > $middle)} {
        lappend crossings $ax
      }
    }
    foreach {x0 x1} [lsort -integer $crossings] {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  return $boxes
}

# Abstract coordinates count from the die's lower left corner
set die [$block getDieArea]
set outline [lmap box [outline_boxes [[$block getDieAreaPolygon] getPoints]] {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}]
}]

# Signal layers: routing layers that carry a signal wire or a shape of a
# placed cell or SRAM. Every routing layer up to the highest of them is
# obstructed over the outline.
set signal_level 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {![$shape isVia]} {
      set signal_level [expr {max($signal_level, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
}
set masters [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]]
foreach master $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL"} {
      set signal_level [expr {max($signal_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {$signal_level == 0} {
  error "views: no signal layer found"
}

# Above the signal layers the block holds only its supply mesh, which the
# abstract gives as supply pins. A strap outside those pins would be metal
# that the top cannot see.
set supply_shapes [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend supply_shapes [[$box getTechLayer] getName] \
        [list [[$bterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set mesh_layers {}
set straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getRoutingLevel] <= $signal_level} {
        continue
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        error "views: [$net getName] has special wiring above the signal layers"
      }
      set layer [[$box getTechLayer] getName]
      set covered 0
      if {[dict exists $supply_shapes $layer]} {
        foreach pin_shape [dict get $supply_shapes $layer] {
          lassign $pin_shape name x0 y0 x1 y1
          if {$name eq [$net getName] && [$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set covered 1
            break
          }
        }
      }
      if {!$covered} {
        error "views: [$net getName] strap on $layer at [microns [$box xMin]] [microns [$box yMin]] um is no supply pin"
      }
      lappend mesh_layers $layer
      incr straps
    }
  }
}
set mesh_layers [lsort -unique $mesh_layers]

set abstract $views/$top.lef
write_abstract_lef -bloat_occupied_layers $abstract

# The written obstructions are replaced. Routing layers up to the signal
# layers are obstructed over the outline, those above are left open, and
# other layers keep what was written, cut back to the outline.
set channel [open $abstract]
set lines [split [read $channel] "\n"]
close $channel
set head {}
set tail {}
set written [dict create]
set part head
foreach line $lines {
  set words [string trim $line]
  if {$part eq "head" && $words eq "OBS"} {
    set part obstruction
    continue
  }
  if {$part eq "obstruction"} {
    if {$words eq "END"} {
      set part tail
    } elseif {[regexp {^LAYER\s+(\S+)\s*;$} $words -> layer]} {
      dict set written $layer {}
    } elseif {[regexp {^RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;$} $words -> x0 y0 x1 y1]} {
      dict lappend written $layer [list $x0 $y0 $x1 $y1]
    } elseif {$words ne ""} {
      error "views: unexpected obstruction line \"$words\""
    }
    continue
  }
  lappend $part $line
}
if {$part ne "tail"} {
  error "views: no obstruction section in the abstract"
}

set obstruction {}
set obstructed {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set level [$layer getRoutingLevel]
  set boxes {}
  if {$level > 0 && $level <= $signal_level} {
    set boxes [lmap box $outline {lmap value $box {microns $value}}]
    lappend obstructed $name
  } elseif {$level == 0 && [dict exists $written $name]} {
    foreach rect [dict get $written $name] {
      lassign $rect x0 y0 x1 y1
      foreach box $outline {
        lassign [lmap value $box {microns $value}] box_x0 box_y0 box_x1 box_y1
        set cx0 [expr {max($x0, $box_x0)}]
        set cy0 [expr {max($y0, $box_y0)}]
        set cx1 [expr {min($x1, $box_x1)}]
        set cy1 [expr {min($y1, $box_y1)}]
        if {$cx1 > $cx0 && $cy1 > $cy0} {
          lappend boxes [list $cx0 $cy0 $cx1 $cy1]
        }
      }
    }
  }
  if {[llength $boxes] > 0} {
    lappend obstruction "    LAYER $name ;"
    foreach box $boxes {
      lappend obstruction [format "     RECT  %g %g %g %g ;" {*}$box]
    }
  }
}

set channel [open $abstract w]
puts -nonewline $channel [join [concat $head [list "  OBS"] $obstruction [list "  END"] $tail] "\n"]
close $channel
puts "views: abstract written, obstructed over the outline on $obstructed"
puts "views: $straps supply straps on $mesh_layers given as pins, those layers open"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The extraction rules hold one model, so the final layout's parasitics
# serve every timing corner. A second model would need a SPEF of its own.
set rules $platform_dir/rcx_patterns.rules
set channel [open $rules]
set models [regexp -all -line {^DensityModel\s+\d+} [read $channel]]
close $channel
if {$models != 1} {
  error "views: $models extraction models in [file tail $rules], one SPEF each is not set up"
}
set source [open $results/6_final.spef]
set target [open $views/$top.spef w]
while {[gets $source line] >= 0} {
  puts $target $line
  if {[string match {\*L_UNIT *} $line]} {
    puts $target "// One extraction corner: the rules hold a single model, which serves the slow,\
typical and fast timing corners alike."
    break
  }
}
if {[eof $source]} {
  error "views: no header end in 6_final.spef"
}
fcopy $source $target
close $source
close $target
puts "views: parasitics written, one extraction corner ($models model in [file tail $rules])"

finish
