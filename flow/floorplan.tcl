# ==============================================================================
# floorplan.tcl
# L-shaped outline, SRAMs, pins and lane regions
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
load_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Utilization counts standard cells and SRAMs over the L-shaped core
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
stop_unless {[llength $macros] == 6} "expected six SRAMs, found [llength $macros]"

set margin      $::env(CORE_MARGIN)
set row_height  0.270
set site_width  0.054
set die_width   $::env(DIE_WIDTH)
set die_height  $::env(DIE_HEIGHT)
set notch_x     $::env(NOTCH_X)
set notch_y     $::env(NOTCH_Y)

set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_left   $margin
set core_bottom $margin
set core_right  [expr {$die_width - $margin}]
set core_top    [expr {$die_height - $margin}]
set core_notch_x [expr {$notch_x - $margin}]
set core_notch_y [expr {$notch_y - $margin}]
set core_polygon [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
  $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# The outline is frozen, so a netlist that grew or shrank shows here as a
# start utilization off its target
set core_l_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) \
  - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]
puts [format "floorplan: die %.3f x %.3f um, notch from (%.3f, %.3f), core L %.1f um2" \
  $die_width $die_height $notch_x $notch_y $core_l_area]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, start utilization %.1f%%" \
  $cell_area $macro_area $start_utilization]
stop_unless {abs($start_utilization - $::env(CORE_UTILIZATION)) <= $::env(CORE_UTILIZATION_RANGE)} \
  [format "start utilization %.1f%% is off the target of %s%% by more than %s points" \
    $start_utilization $::env(CORE_UTILIZATION) $::env(CORE_UTILIZATION_RANGE)]

# ------------------------------------------------------------------------------
# Notch keep-out
# ------------------------------------------------------------------------------

# The notch belongs to the capture block's SRAMs. The polygon outline leaves
# it out of the rows and blocks every layer over it, and a placement blockage
# is added. Further routing obstructions of our own would abut the capture
# pins on the notch floor (PPL-0217), so the outline's are checked instead.
set notch_box [list [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]]
odb::dbBlockage_create $block {*}$notch_box
set blocked [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $notch_box 0] && [$box yMin] <= [lindex $notch_box 1]
      && [$box xMax] >= [lindex $notch_box 2] && [$box yMax] >= [lindex $notch_box 3]} {
    dict set blocked [[$box getTechLayer] getName] 1
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    stop_unless {[dict exists $blocked [$layer getName]]} "notch open on [$layer getName]"
  }
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# Pairs are placed back to back, so each pair shows a pin edge on both sides.
# Replay banks sit nearest the notch corner and the script pair at the left.
set sram_master  [[lindex $macros 0] getMaster]
set sram_width   [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height  [expr {[$sram_master getHeight] / double($dbu)}]
set pair_width   [expr {2 * $sram_width}]
set channel_min  $::env(SRAM_CHANNEL_MIN)

proc sram_sort {key} {
  set found {}
  foreach inst $::macros {
    if {[string first $key [$inst getName]] >= 0} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{x y} {string compare [$x getName] [$y getName]}}} $found]
}
set replay_banks [sram_sort $::env(REPLAY_SRAM_KEY)]
set script_banks [sram_sort $::env(SCRIPT_SRAM_KEY)]
stop_unless {[llength $replay_banks] == 4} "expected four replay SRAMs"
stop_unless {[llength $script_banks] == 2} "expected two script SRAMs"

set upper_width [expr {$core_notch_x - $core_left}]
set channel_three_pairs [expr {($upper_width - 3 * $pair_width) / 4.0}]
set sram_y [expr {$core_top - $sram_height}]

# Distance of an instance's signal pins above and right of the nearest
# track of their layers, as {dx dy}. Every pin must give the same distance.
proc pin_track_offset {inst} {
  set offsets [dict create x {} y {}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        set grid [$::block findTrackGrid $layer]
        lassign [pin_centre $inst $geometry] x y
        if {[$layer getDirection] eq "HORIZONTAL"} {
          dict lappend offsets y [track_phase $y [$grid getNumGridPatternsY] [list $grid getGridPatternY]]
        } else {
          dict lappend offsets x [track_phase $x [$grid getNumGridPatternsX] [list $grid getGridPatternX]]
        }
      }
    }
  }
  set result {}
  foreach axis {x y} {
    set distinct [lsort -unique -integer [dict get $offsets $axis]]
    stop_unless {[llength $distinct] <= 1} "[$inst getName] has pins at $axis offsets $distinct from its tracks"
    lappend result [expr {[llength $distinct] ? [lindex $distinct 0] : 0}]
  }
  return $result
}

proc pin_centre {inst geometry} {
  set box [odb::new_Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
  [$inst getTransform] apply $box
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Smallest distance above a track over the patterns of one direction
proc track_phase {coordinate patterns getter} {
  set phase ""
  for {set index 0} {$index < $patterns} {incr index} {
    lassign [{*}$getter $index] origin count step
    set value [expr {($coordinate - $origin) % $step}]
    if {$phase eq "" || $value < $phase} {
      set phase $value
    }
  }
  return $phase
}

# The nominal origin is moved left and down until the pins of both SRAMs
# fall on their tracks. The two share an edge, so they must need the same
# move.
proc place_pair {banks x y} {
  set first [[lindex $banks 0] getName]
  set second [[lindex $banks 1] getName]
  place_macro -macro_name $first -location [list $x $y] -orientation R0 -exact
  place_macro -macro_name $second -location [list [expr {$x + $::sram_width}] $y] -orientation MY -exact
  set offset [pin_track_offset [lindex $banks 0]]
  stop_unless {$offset eq [pin_track_offset [lindex $banks 1]]} "$first and $second need different moves onto the tracks"
  lassign $offset dx dy
  if {$dx != 0 || $dy != 0} {
    set x [expr {$x - $dx / double($::dbu)}]
    set y [expr {$y - $dy / double($::dbu)}]
    foreach inst $banks {
      $inst setPlacementStatus PLACED
    }
    place_macro -macro_name $first -location [list $x $y] -orientation R0 -exact
    place_macro -macro_name $second -location [list [expr {$x + $::sram_width}] $y] -orientation MY -exact
  }
  stop_unless {[pin_track_offset [lindex $banks 0]] eq {0 0} && [pin_track_offset [lindex $banks 1]] eq {0 0}} \
    "$first and $second pins still off their tracks"
  puts [format "floorplan: %s pair at (%.3f, %.3f) um, moved by %.3f, %.3f um onto the pin tracks" \
    [lindex [split $first .] 1] $x $y [expr {$dx / double($::dbu)}] [expr {$dy / double($::dbu)}]]
  return [list $x $y]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set pairs {}
if {$channel_three_pairs >= $channel_min} {
  set channel [expr {floor($channel_three_pairs / $site_width) * $site_width}]
  set x [expr {$core_notch_x - $channel - $pair_width}]
  foreach banks [list [lrange $replay_banks 2 3] [lrange $replay_banks 0 1] $script_banks] {
    lappend pairs [place_pair $banks [snap $x $site_width] $sram_y]
    set x [expr {$x - $channel - $pair_width}]
  }
  set script_location upper
} else {
  # Channels under the minimum: the script pair moves to the left edge of
  # the bottom bar, top-aligned with it as far as its pin tracks allow, and
  # the replay pairs share the top
  set channel [expr {floor(($upper_width - 2 * $pair_width) / 3.0 / $site_width) * $site_width}]
  set x [expr {$core_notch_x - $channel - $pair_width}]
  foreach banks [list [lrange $replay_banks 2 3] [lrange $replay_banks 0 1]] {
    lappend pairs [place_pair $banks [snap $x $site_width] $sram_y]
    set x [expr {$x - $channel - $pair_width}]
  }
  set script_x [expr {ceil(($core_left + $channel_min) / $site_width) * $site_width}]
  lappend pairs [place_pair $script_banks $script_x [expr {$core_notch_y - $sram_height}]]
  set script_location bottom
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: SRAM channel %.3f um, script pair %s" $channel $script_location]

# Soft blockages keep other logic out of the pin channels, which carry the
# hold buffers of about 64 pins an SRAM. They cover the minimum channel
# only, so the rest of a wider channel holds logic that would otherwise
# crowd the notch corner.
set halo $::env(SRAM_HALO)
foreach pair $pairs {
  lassign $pair x y
  foreach side {left right} {
    if {$side eq "left"} {
      set x0 [expr {max($core_left, $x - $channel_min)}]
      set x1 [expr {$x - $halo}]
    } else {
      set x0 [expr {$x + $pair_width + $halo}]
      set x1 [expr {min($core_right, $x + $pair_width + $channel_min)}]
    }
    if {$x1 > $x0} {
      set soft [odb::dbBlockage_create $block [um $x0] [um $y] [um $x1] [um [expr {$y + $sram_height}]]]
      $soft setSoft
    }
  }
}

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

load_layers

proc port_bits {expression} {
  set pattern "^(${expression})"
  append pattern {(\[[0-9]+\])?$}
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  return [lsort -dictionary $bits]
}

# Lane groups follow the SerDes order: receive data, valid, clock, reset,
# transmit data
proc lane_pins {lane} {
  return [concat [port_bits pipe_rx_data$lane] [port_bits pipe_rx_valid$lane] \
    [port_bits rx_clk$lane] [port_bits rx_rst_n$lane] [port_bits pipe_tx_data$lane]]
}

set vertical_layer   $::env(PIN_LAYER_VERTICAL)
set horizontal_layer $::env(PIN_LAYER_HORIZONTAL)
set pin_pitch        $::env(PIN_PITCH)
set pin_depth        0.192

set bottom_order {}
foreach lane {0 1} {
  lappend bottom_order {*}[lane_pins $lane]
}
set clock_slot [llength $bottom_order]
lappend bottom_order core_clk
foreach lane {2 3} {
  lappend bottom_order {*}[lane_pins $lane]
}

# The bottom row of pins is centred on the part of the bottom edge left free
# by a script pair in the bottom bar
set bottom_start $core_left
if {$script_location eq "bottom"} {
  set bottom_start [expr {$script_x + $pair_width + $channel_min}]
}
set bottom_span [expr {$core_right - $bottom_start}]
set needed [expr {([llength $bottom_order] - 1) * $pin_pitch}]
stop_unless {$needed < $bottom_span} [format "bottom pins at %.3f um do not fit the bottom edge" $pin_pitch]
set x [expr {[snap [expr {$bottom_start + ($bottom_span - $needed) / 2.0}] 0.048] + 0.012}]
set lane_spans {}
set index 0
foreach name $bottom_order {
  place_pin -pin_name $name -layer $vertical_layer -location [list $x [expr {$pin_depth / 2.0}]] \
    -pin_size [list 0.024 $pin_depth]
  dict set pin_x $name $x
  set x [expr {$x + $pin_pitch}]
  incr index
}

# Capture stream on the notch floor
set cap_pins [concat [port_bits cap_data] [port_bits cap_valid] [port_bits cap_first] \
  [port_bits cap_last] [port_bits cap_flags]]
set cap_span [expr {$die_width - $notch_x - 2.0}]
set cap_pitch [expr {floor($cap_span / [llength $cap_pins] / 0.048) * 0.048}]
stop_unless {$cap_pitch >= 0.096} "capture pins do not fit the notch floor"
set x [expr {[snap [expr {$notch_x + 1.0}] 0.048] + 0.012}]
foreach name $cap_pins {
  place_pin -pin_name $name -layer $vertical_layer -location [list $x [expr {$notch_y - $pin_depth / 2.0}]] \
    -pin_size [list 0.024 $pin_depth]
  set x [expr {$x + $cap_pitch}]
}

# Left edge: APB, trigger, scan, test and the pclk and core resets
set left_pins {}
foreach expression {pclk presetn core_rst_n apb_[a-z]+ trigger_[a-z]+ test_mode scan_[a-z]+} {
  lappend left_pins {*}[port_bits $expression]
}

# The pin placer put these where release 1.1's netlist pulled them, and the
# block keeps 1.1's pins, so each takes its released shape from the table.
# On a taller die the heights scale with the edge and snap to the pin
# layer's tracks, which keeps the order.
set left_scale [expr {$die_height / $::env(LEFT_PIN_HEIGHT)}]
set left_grid [$block findTrackGrid [$tech findLayer $horizontal_layer]]
lassign [$left_grid getGridPatternY 0] left_track_origin left_track_count left_track_step
set left_track_origin [expr {$left_track_origin / double($dbu)}]
set left_track_step [expr {$left_track_step / double($dbu)}]
set channel [open $::env(LEFT_PIN_TABLE)]
set placed_left {}
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string match name,* $line]} {
    continue
  }
  lassign [split $line ,] name layer x y width height
  stop_unless {$name in $left_pins} "left pin table names $name, which is no left-edge port"
  if {$left_scale != 1.0} {
    stop_unless {$layer eq $horizontal_layer} "left pin $name is not on $horizontal_layer"
    set y [expr {$left_track_origin + round(($y * $left_scale - $left_track_origin) / $left_track_step) * $left_track_step}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend placed_left $name
}
close $channel
stop_unless {[llength $placed_left] == [llength $left_pins]} \
  "left pin table places [llength $placed_left] of [llength $left_pins] left-edge ports"

# ------------------------------------------------------------------------------
# Lane regions
# ------------------------------------------------------------------------------

# Each lane's receive and transmit logic is fenced above its own pins, so
# its Gray pointer buses never leave the region. Regions are sized for the
# scan flops that replace the plain ones after the floorplan.
proc scan_area {inst} {
  set master [$inst getMaster]
  if {[string first $::env(SCAN_EXCLUDE) [$inst getName]] < 0
      && [regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive flavour]} {
    set master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  }
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}
# Registers and named cells carry their lane in the name, but for the parts
# that serve the merge, which stay with the core logic. A gate joins a
# lane when every labelled neighbour on its nets belongs to that lane, which
# takes in the logic between a lane's registers. A last pass also takes the
# gates at the lane's edge that meet core logic too, since the fence keeps
# every other cell out of the region.
set labels [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set label ""
  foreach lane {0 1 2 3} {
    foreach prefix [string map [list LANE $lane] $::env(LANE_INSTANCE_PREFIXES)] {
      if {[string first $prefix $name] == 0} {
        set label $lane
      }
    }
  }
  foreach part $::env(LANE_CORE_PARTS) {
    if {$label ne "" && [string first $part $name] >= 0} {
      set label core
    }
  }
  if {$label eq "" && ([[$inst getMaster] isBlock] || [string index $name 0] ne "_")} {
    set label core
  }
  if {$label ne "" && ![[$inst getMaster] isEndCap]} {
    dict set labels $inst $label
  }
}

set passes $::env(LANE_GATE_PASSES)
for {set pass 0} {$pass <= $passes} {incr pass} {
  set joined [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $labels $inst] || [[$inst getMaster] isEndCap] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set seen [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $labels $neighbour]} {
          dict set seen [dict get $labels $neighbour] 1
        }
      }
    }
    set lanes [lsearch -all -inline -not -exact [dict keys $seen] core]
    if {[llength $lanes] == 1 && ([dict size $seen] == 1 || $pass == $passes)} {
      dict set joined $inst [lindex $lanes 0]
    }
  }
  set labels [dict merge $labels $joined]
}

# Outer region edges sit 1 um past the lane's outer pins. Between two lanes
# the edge is the midpoint of their facing pins, since exclusive regions
# must not overlap.
proc region_edge {x} {
  return [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
}
set lane_edges {}
foreach lane {0 1 2 3} {
  set pins [lane_pins $lane]
  set left [expr {[dict get $pin_x [lindex $pins 0]] - 1.0}]
  set right [expr {[dict get $pin_x [lindex $pins end]] + 1.0}]
  if {$lane > 0} {
    set previous [lane_pins [expr {$lane - 1}]]
    set left [expr {([dict get $pin_x [lindex $previous end]] + [dict get $pin_x [lindex $pins 0]]) / 2.0}]
  }
  if {$lane < 3} {
    set next [lane_pins [expr {$lane + 1}]]
    set right [expr {([dict get $pin_x [lindex $pins end]] + [dict get $pin_x [lindex $next 0]]) / 2.0}]
  }
  lappend lane_edges [list [region_edge $left] [region_edge $right]]
}
for {set lane 1} {$lane < 4} {incr lane} {
  stop_unless {[lindex $lane_edges [expr {$lane - 1}] 1] <= [lindex $lane_edges $lane 0]} \
    "lane regions [expr {$lane - 1}] and $lane overlap"
}

# A wider bottom pitch would push the outer lanes past the core or into
# the script pair's pin channel, and the pins would no longer meet the
# SerDes, so the stage stops on either
foreach lane {0 1 2 3} {
  lassign [lindex $lane_edges $lane] x0 x1
  stop_unless {$x0 >= $core_left - 0.001 && $x1 <= $core_right + 0.001} \
    [format "lane %d region %.3f to %.3f um leaves the core" $lane $x0 $x1]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] || [$box yMin] / double($dbu) > $core_notch_y} {
      continue
    }
    stop_unless {$x1 <= [$box xMin] / double($dbu) + 0.001 || $x0 >= [$box xMax] / double($dbu) - 0.001} \
      [format "lane %d region %.3f to %.3f um meets the pin channel blockage from %.3f to %.3f um" \
        $lane $x0 $x1 [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}

set region_utilization [expr {$::env(REGION_UTILIZATION) / 100.0}]
foreach lane {0 1 2 3} {
  set members {}
  set area 0.0
  dict for {inst label} $labels {
    if {$label eq $lane} {
      lappend members $inst
      set area [expr {$area + [scan_area $inst]}]
    }
  }
  stop_unless {[llength $members] > 0} "no cells found for lane $lane"
  lassign [lindex $lane_edges $lane] x0 x1
  set height [expr {$area / $region_utilization / ($x1 - $x0)}]
  set height [expr {ceil($height / $row_height) * $row_height}]
  set y0 $core_bottom
  set y1 [expr {$core_bottom + $height}]
  stop_unless {$y1 < $core_notch_y} "lane $lane region does not fit the bottom bar"
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  set group [odb::dbGroup_create $region lane$lane]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: lane %d region %.1f x %.1f um, %d cells, %.1f um2" \
    $lane [expr {$x1 - $x0}] $height [llength $members] $area]
}

# ------------------------------------------------------------------------------
# Capture channel
# ------------------------------------------------------------------------------

# Every route between the upper block and the bottom bar right of the notch
# turns the notch corner, and the M5 straps' via stacks take about half of
# the M4 tracks in each strap column there. A band under the notch floor,
# from a little left of the corner to the right core edge, is kept free of
# logic as a routing channel. Only the registers and drivers of the capture
# pins are placed in it, next to their pins.
set members {}
foreach bterm [$block getBTerms] {
  if {![string match cap_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    lappend members $driver
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] == 1} {
      foreach source [[[lindex $inputs 0] getNet] getITerms] {
        if {[$source isOutputSignal] && [[[$source getInst] getMaster] isSequential]} {
          lappend members [$source getInst]
        }
      }
    }
  }
}
set members [lsort -unique $members]

set lane_top $core_bottom
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set lane_top [expr {max($lane_top, [$box yMax] / double($dbu))}]
  }
}
set capture_x0 [region_edge [expr {$core_notch_x - $::env(CAPTURE_CHANNEL_REACH)}]]
set capture_y0 [expr {$core_notch_y - ceil($::env(CAPTURE_CHANNEL_HEIGHT) / $row_height) * $row_height}]
stop_unless {$capture_y0 > $lane_top} "capture channel reaches the lane regions"
set region [odb::dbRegion_create $block capture]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [um $capture_x0] [um $capture_y0] [um $core_right] [um $core_notch_y]
set group [odb::dbGroup_create $region capture]
foreach inst $members {
  stop_unless {[$inst getGroup] eq "NULL"} "[$inst getName] already belongs to a lane region"
  $group addInst $inst
}
puts [format "floorplan: capture channel %.1f x %.1f um, %d cells" \
  [expr {$core_right - $capture_x0}] [expr {$core_notch_y - $capture_y0}] [llength $members]]

# Routes that come down the notch wall turn at the corner of the upper
# block, where the M5 straps' vias already take M3 tracks. A small soft
# blockage keeps cell pins out of that corner. It is soft because the row
# end caps lie under it.
set corner $::env(CAPTURE_CORNER_KEEPOUT)
set soft [odb::dbBlockage_create $block [um [region_edge [expr {$core_notch_x - $corner}]]] [um $core_notch_y] \
  [um $core_notch_x] [um [expr {$core_notch_y + ceil($corner / $row_height) * $row_height}]]]
$soft setSoft

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------

check_macros
check_timing_setup floorplan
write_db $results/1_floorplan.odb
