# ==============================================================================
# views.tcl
# Timing, abstract and constraint views of the final layout
# ==============================================================================

set corner $::env(VIEW_CORNER)
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
set corner_views [dict create slow LIB_FILES_SLOW typical LIB_FILES_TYPICAL fast LIB_FILES_FAST]
if {![dict exists $corner_views $corner] || $mode ni {func shift}} {
  error "views: no corner $corner or mode $mode"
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

set views $results/views
file mkdir $views

read_db $results/6_final.odb
read_spef $results/6_final.spef

# Port budgets count from the built tree
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Shift mode constraints
# ------------------------------------------------------------------------------

# The shift mode has a session of its own, so its port budgets count from
# the shift tree alone
if {$mode eq "shift"} {
  read_sdc $::env(SDC_SHIFT)
  set_propagated_clock [all_clocks]
  write_sdc $views/$::env(DESIGN_TOP)_shift.sdc
  puts "views: $corner shift constraints written"
  exit
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The port drivers are skipped while the constraints are read, so that no
# arc carries a driver's delay. The top times its own drivers.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FUNC)
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

puts [format "views: %s func setup slack %.1f ps, hold slack %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) \
  $views/$::env(DESIGN_TOP)_$corner.lib
puts "views: $corner timing model written"

if {$corner ne "slow"} {
  exit
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The abstract obstructs each layer over the whole bounding box. Its
# obstructions are cut back to the L, so that the top can place and route
# in the notch and reach the capture pins on its floor.
set abstract $views/$::env(DESIGN_TOP).lef
write_abstract_lef -bloat_occupied_layers $abstract

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set notch_x $die_width
set notch_y $die_height
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > 0 && $x < [$die xMax]} {
    set notch_x [expr {$x / double($dbu)}]
  }
  if {$y > 0 && $y < [$die yMax]} {
    set notch_y [expr {$y / double($dbu)}]
  }
}
set outline [list [list 0 0 $die_width $notch_y] [list 0 $notch_y $notch_x $die_height]]

set channel [open $abstract]
set lines [split [read $channel] "\n"]
close $channel
set clipped {}
set in_obstruction 0
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $words eq "END"} {
    set in_obstruction 0
  }
  if {$in_obstruction && [string match "POLYGON*" $words]} {
    error "views: polygon obstruction in the abstract"
  }
  if {!$in_obstruction || ![regexp {^RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;$} $words -> x0 y0 x1 y1]} {
    lappend clipped $line
    continue
  }
  foreach part $outline {
    lassign $part left bottom right top
    set cx0 [expr {max($x0, $left)}]
    set cy0 [expr {max($y0, $bottom)}]
    set cx1 [expr {min($x1, $right)}]
    set cy1 [expr {min($y1, $top)}]
    if {$cx1 > $cx0 && $cy1 > $cy0} {
      lappend clipped [format "     RECT  %g %g %g %g ;" $cx0 $cy0 $cx1 $cy1]
    }
  }
}
set channel [open $abstract w]
puts -nonewline $channel [join $clipped "\n"]
close $channel
puts [format "views: abstract written, obstructions cut back to the L (notch from %.3f, %.3f um)" $notch_x $notch_y]

# ------------------------------------------------------------------------------
# Functional mode constraints
# ------------------------------------------------------------------------------

# A first new mode replaces the model's constraints, and the functional
# constraints are read again with their port drivers
set_mode func
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
write_sdc -mode func $views/$::env(DESIGN_TOP)_func.sdc
puts "views: $corner func constraints written"
