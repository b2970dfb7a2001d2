# ==============================================================================
# check_floorplan.tcl
# Floorplan and scan targets on the placed design
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set results      $::env(RESULTS_DIR)

read_db $results/3_place.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/clock_domains.tcl

# A test case may damage the design here, to show that the checks fail
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set passed 0
set failed 0
proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die is the box less the notch at the upper right
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_points {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend die_points [list [um $x] [um $y]]
}
set notch_x $die_width
set notch_y $die_height
foreach point $die_points {
  lassign $point x y
  if {$x > 0 && $x < $die_width} {
    set notch_x $x
  }
  if {$y > 0 && $y < $die_height} {
    set notch_y $y
  }
}
result outline_points [expr {[llength $die_points] == 6}] "[llength $die_points] corners"

# The outline is frozen: the die polygon must equal the settings' figures
set frozen [list [list 0 0] [list $::env(DIE_WIDTH) 0] [list $::env(DIE_WIDTH) $::env(NOTCH_Y)] \
  [list $::env(NOTCH_X) $::env(NOTCH_Y)] [list $::env(NOTCH_X) $::env(DIE_HEIGHT)] [list 0 $::env(DIE_HEIGHT)]]
set mismatched {}
foreach point $frozen {
  lassign $point x y
  set found 0
  foreach corner $die_points {
    if {abs([lindex $corner 0] - $x) < 0.0005 && abs([lindex $corner 1] - $y) < 0.0005} {
      set found 1
    }
  }
  if {!$found} {
    lappend mismatched "($x, $y)"
  }
}
result outline_frozen [expr {[llength $mismatched] == 0 && [llength $die_points] == [llength $frozen]}] \
  [format "die %.3f x %.3f um, notch from (%.3f, %.3f), %d frozen corners missing %s" \
    $die_width $die_height $notch_x $notch_y [llength $mismatched] $mismatched]
result outline_aspect [expr {abs($die_width / $die_height - 1.6) < 0.01}] \
  [format "W / H = %.3f" [expr {$die_width / $die_height}]]
result notch_width [expr {abs(($die_width - $notch_x) / $die_width - 0.4) < 0.005}] \
  [format "%.3f of W" [expr {($die_width - $notch_x) / $die_width}]]
result notch_height [expr {abs(($die_height - $notch_y) / $die_height - 0.5) < 0.005}] \
  [format "%.3f of H" [expr {($die_height - $notch_y) / $die_height}]]

proc in_notch {x0 y0 x1 y1} {
  return [expr {$x1 > $::notch_x && $y1 > $::notch_y && $x0 < $::die_width && $y0 < $::die_height}]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# The start figure is taken from the synthesized netlist, before taps, scan
# and repair, and the placed figure from this database
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + [um [$box dx]] * [um [$box dy]]}]
}
set margin $::env(CORE_MARGIN)
set core_l_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) \
  - ($die_width - $notch_x) * ($die_height - $notch_y)}]

set synth_netlist [open $results/synth.v]
set start_area 0.0
set master_area [dict create]
while {[gets $synth_netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> name]} {
    if {![dict exists $master_area $name]} {
      set master [[ord::get_db] findMaster $name]
      dict set master_area $name [expr {$master eq "NULL" ? 0.0 : [area_of $master]}]
    }
    set start_area [expr {$start_area + [dict get $master_area $name]}]
  }
}
close $synth_netlist
set placed_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [area_of [$inst getMaster]]}]
  if {[string first $::env(SPARE_PREFIX) [$inst getName]] == 0} {
    set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
  }
}
set start_utilization [expr {100.0 * $start_area / $core_l_area}]
set placed_utilization [expr {100.0 * $placed_area / $core_l_area}]
result start_utilization [expr {abs($start_utilization - $::env(CORE_UTILIZATION)) <= 1.0}] \
  [format "%.1f%% at the floorplan, target %s%%" $start_utilization $::env(CORE_UTILIZATION)]
result placed_utilization [expr {$placed_utilization <= $::env(CORE_UTILIZATION_LIMIT)}] \
  [format "%.1f%% after placement with %.1f um2 of spares, limit %s%%" $placed_utilization $spare_area \
    $::env(CORE_UTILIZATION_LIMIT)]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
    lappend intruders [$row getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[in_notch [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]} {
        lappend intruders "[$net getName] wire"
      }
    }
  }
}
result notch_empty [expr {[llength $intruders] == 0}] "[llength $intruders] objects in the notch [lrange $intruders 0 3]"

set blocked_layers [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= $notch_x && [um [$box yMin]] <= $notch_y
      && [um [$box xMax]] >= $die_width && [um [$box yMax]] >= $die_height} {
    dict set blocked_layers [[$box getTechLayer] getName] 1
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && ![dict exists $blocked_layers [$layer getName]]} {
    lappend open_layers [$layer getName]
  }
}
result notch_blocked [expr {[llength $open_layers] == 0}] "routing layers open over the notch: [llength $open_layers] $open_layers"

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
result sram_count [expr {[llength $srams] == 6}] "[llength $srams] SRAMs"

# Pins lie on the left edge of the view: R0 faces them left, MY right
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [$blockage getBBox]
  }
}
set channel_min $::env(SRAM_CHANNEL_MIN)
foreach inst $srams {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  result "sram_orientation $name" [expr {$orient in {R0 MY} && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "$orient, [$inst getPlacementStatus]"
  result "sram_outside_notch $name" [expr {![in_notch $x0 $y0 $x1 $y1]}] [format "(%.2f, %.2f)" $x0 $y0]
  if {$orient eq "R0"} {
    set face_x $x0
    set direction -1
    set partner_x $x1
  } else {
    set face_x $x1
    set direction 1
    set partner_x $x0
  }

  # Free width in front of the pin edge, up to the next SRAM or core edge
  set free [expr {$direction < 0 ? $face_x - $margin : ($notch_y < $y0 ? $notch_x : $die_width) - $margin - $face_x}]
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other eq $inst || [um [$other_box yMax]] <= $y0 || [um [$other_box yMin]] >= $y1} {
      continue
    }
    set gap [expr {$direction < 0 ? $face_x - [um [$other_box xMax]] : [um [$other_box xMin]] - $face_x}]
    if {$gap >= 0 && $gap < $free} {
      set free $gap
    }
  }
  result "sram_channel $name" [expr {$free >= $channel_min - 0.001}] [format "%.2f um in front of the pins" $free]

  # Back to back: the edge without pins touches the pair's other SRAM
  set partner ""
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other ne $inst && [um [$other_box yMin]] == $y0
        && ([um [$other_box xMin]] == $partner_x || [um [$other_box xMax]] == $partner_x)} {
      set partner [$other getName]
    }
  }
  result "sram_pair $name" [expr {$partner ne ""}] "back to back with $partner"

  # A soft blockage covers the channel in front of the pins
  set covered 0
  foreach soft $soft_blockages {
    set sx0 [um [$soft xMin]]
    set sx1 [um [$soft xMax]]
    if {[um [$soft yMin]] <= $y0 && [um [$soft yMax]] >= $y1
        && (($direction < 0 && abs($sx1 - $face_x) <= 2.0) || ($direction > 0 && abs($sx0 - $face_x) <= 2.0))} {
      set covered 1
    }
  }
  result "sram_channel_blocked $name" $covered "soft blockage in front of the pins"
}

# Replay pairs sit nearest the notch corner, flush with the core top edge
# or less than one pin track below it, where the floorplan moves a pair so
# that its pins meet their tracks
set track_pitch [um [[[ord::get_db_tech] findLayer $::env(PIN_LAYER_HORIZONTAL)] getPitch]]
set replay_left $die_width
set script_right 0.0
foreach inst $srams {
  set box [$inst getBBox]
  if {[string first $::env(REPLAY_SRAM_KEY) [$inst getName]] >= 0} {
    set replay_left [expr {min($replay_left, [um [$box xMin]])}]
    set below [expr {$die_height - $margin - [um [$box yMax]]}]
    result "sram_flush [$inst getName]" [expr {$below > -0.001 && $below < $track_pitch - 0.001}] \
      [format "top edge at %.3f um, %.3f um below the core edge" [um [$box yMax]] $below]
  } else {
    set script_right [expr {max($script_right, [um [$box xMax]])}]
  }
}
set script_top 0.0
set script_left $die_width
foreach inst $srams {
  set box [$inst getBBox]
  if {[string first $::env(SCRIPT_SRAM_KEY) [$inst getName]] >= 0} {
    set script_top [expr {max($script_top, [um [$box yMax]])}]
    set script_left [expr {min($script_left, [um [$box xMin]])}]
  }
}
set script_low [expr {$script_top <= $notch_y - $margin + 0.001}]
result sram_order [expr {$script_right < $replay_left || ($script_low && $script_left <= $margin + 2 * $channel_min)}] \
  [format "script pair from %.2f to %.2f um, %s; replay pairs from %.2f um" $script_left $script_right \
    [expr {$script_low ? "bottom bar" : "top row"}] $replay_left]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc edge_of {name} {
  lassign [pin_place $name] x y x0 y0 x1 y1
  if {$x0 <= 0.001} {
    return left
  }
  if {$y0 <= 0.001} {
    return bottom
  }
  if {abs($y1 - $::notch_y) <= 0.001 && $x0 >= $::notch_x} {
    return notch
  }
  return other
}

set wrong {}
set lane_ranges {}
foreach lane {0 1 2 3} {
  set xs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^(pipe_rx_data$lane|pipe_rx_valid$lane|rx_clk$lane|rx_rst_n$lane|pipe_tx_data$lane)(\\\[|$)" $name]} {
      if {[edge_of $name] ne "bottom"} {
        lappend wrong $name
      }
      lappend xs [lindex [pin_place $name] 0]
    }
  }
  lappend lane_ranges [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [llength $xs]]
}
set ordered 1
for {set lane 1} {$lane < 4} {incr lane} {
  if {[lindex $lane_ranges $lane 0] <= [lindex $lane_ranges [expr {$lane - 1}] 1]} {
    set ordered 0
  }
}
set clock_x [lindex [pin_place core_clk] 0]
set clock_between [expr {[edge_of core_clk] eq "bottom" && $clock_x > [lindex $lane_ranges 1 1] && $clock_x < [lindex $lane_ranges 2 0]}]
result pins_lanes_bottom [expr {[llength $wrong] == 0}] "[llength $wrong] lane pins off the bottom edge [lrange $wrong 0 3]"
result pins_lane_order $ordered "lanes 0 to 3 left to right: $lane_ranges"
result pins_core_clk $clock_between [format "core_clk at %.2f um" $clock_x]

set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(apb_|trigger_|scan_|test_mode|presetn|pclk|core_rst_n)} $name]} {
    incr count
    if {[edge_of $name] ne "left"} {
      lappend wrong $name
    }
  }
}
result pins_left [expr {[llength $wrong] == 0 && $count > 0}] "[llength $wrong] of $count off the left edge [lrange $wrong 0 3]"

set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match cap_* $name]} {
    incr count
    if {[edge_of $name] ne "notch"} {
      lappend wrong $name
    }
  }
}
result pins_capture [expr {[llength $wrong] == 0 && $count > 0}] "[llength $wrong] of $count off the notch floor [lrange $wrong 0 3]"

# ------------------------------------------------------------------------------
# Pin tracks
# ------------------------------------------------------------------------------

# Every SRAM signal pin and every signal block pin must be centred on a
# track of its layer, across the layer's direction. The supply pins are the
# mesh's straps and keep the grid's own pitch.
set track_lists [dict create]
proc on_track {layer x0 y0 x1 y1} {
  set name [$layer getName]
  if {![dict exists $::track_lists $name]} {
    set grid [$::block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      dict set ::track_lists $name {{} {}}
    } else {
      dict set ::track_lists $name [list [lsort -integer -unique [$grid getGridX]] \
        [lsort -integer -unique [$grid getGridY]]]
    }
  }
  lassign [dict get $::track_lists $name] columns rows
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set doubled [expr {$y0 + $y1}]
    set tracks $rows
  } else {
    set doubled [expr {$x0 + $x1}]
    set tracks $columns
  }
  return [expr {$doubled % 2 == 0 && [lsearch -sorted -integer -exact $tracks [expr {$doubled / 2}]] >= 0}]
}

set sram_pins 0
set off_track {}
foreach inst $srams {
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set box [odb::new_Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        $transform apply $box
        incr sram_pins
        if {![on_track [$geometry getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          lappend off_track "[$inst getName]/[$mterm getName]"
        }
      }
    }
  }
}
result sram_pin_tracks [expr {$sram_pins > 0 && [llength $off_track] == 0}] \
  "[llength $off_track] of $sram_pins SRAM pin shapes off their tracks [lrange $off_track 0 2]"

set block_pins 0
set off_track {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr block_pins
      if {![on_track [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend off_track [$bterm getName]
      }
    }
  }
}
result block_pin_tracks [expr {$block_pins > 0 && [llength $off_track] == 0}] \
  "[llength $off_track] of $block_pins block pin shapes off their tracks [lrange $off_track 0 2]"

# ------------------------------------------------------------------------------
# Lane regions
# ------------------------------------------------------------------------------

# Four exclusive regions, one a lane, side by side without overlap
set region_boxes {}
set lane_boxes 0
set lane_exclusive 0
foreach region [$block getRegions] {
  if {[string match lane* [$region getName]]} {
    foreach box [$region getBoundaries] {
      incr lane_boxes
      if {[$region getRegionType] eq "EXCLUSIVE"} {
        incr lane_exclusive
      }
    }
  }
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$region getName] [$region getRegionType] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set overlaps {}
foreach first $region_boxes {
  foreach second $region_boxes {
    lassign $first name1 type1 ax0 ay0 ax1 ay1
    lassign $second name2 type2 bx0 by0 bx1 by1
    if {$name1 < $name2 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend overlaps [format "%s/%s by %.3f um" $name1 $name2 \
        [um [expr {min($ax1, $bx1) - max($ax0, $bx0)}]]]
    }
  }
}
result regions_lanes [expr {$lane_boxes == 4 && $lane_exclusive == 4}] \
  "$lane_boxes lane region boxes, $lane_exclusive exclusive"
result regions_overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlaps $overlaps"

# The capture channel lies under the notch floor, from left of the notch
# corner to the right core edge, and holds the capture registers
set channel [$block findRegion capture]
set channel_box {}
if {$channel ne "NULL" && [llength [$channel getBoundaries]] == 1} {
  set box [lindex [$channel getBoundaries] 0]
  set channel_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set channel_ok 0
if {[llength $channel_box]} {
  lassign $channel_box cx0 cy0 cx1 cy1
  set core_right [um [[$block getCoreArea] xMax]]
  set channel_ok [expr {[$channel getRegionType] eq "EXCLUSIVE" && $cx0 < $notch_x - $margin
    && abs($cx1 - $core_right) < 0.001 && abs($cy1 - ($notch_y - $margin)) < 0.001}]
}
result capture_channel $channel_ok "capture region box $channel_box"

set outside {}
set registers 0
foreach bterm [$block getBTerms] {
  if {![string match cap_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  if {$driver ne "" && [[$driver getMaster] isSequential]} {
    incr registers
    set box [$driver getBBox]
    if {![llength $channel_box] || [um [$box xMin]] < $cx0 || [um [$box yMin]] < $cy0
        || [um [$box xMax]] > $cx1 || [um [$box yMax]] > $cy1} {
      lappend outside [$driver getName]
    }
  } else {
    lappend outside "[$bterm getName] has no register"
  }
}
result capture_registers [expr {$registers > 0 && [llength $outside] == 0}] \
  "$registers capture registers, [llength $outside] outside the channel [lrange $outside 0 2]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set limit_layer [$tech findLayer M7]
result routing_top_layer [expr {[$top_signal getRoutingLevel] <= [$limit_layer getRoutingLevel]}] \
  "signals up to $::env(MAX_ROUTING_LAYER)"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$limit_layer getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result routing_pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above M7"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain is traced from its scan input through SI pins and buffers to
# its scan output
set roots [find_clock_roots $block]
set chained [dict create]
set chain_sizes {}
set chain_domains {}
set chain_faults {}
set chain_count [expr {$::env(CORE_CHAINS) + 5}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set size 0
  set domains {}
  set ended 0
  for {set step 0} {$step < 100000 && !$ended} {incr step} {
    set next ""
    set frontier [list $net]
    while {[llength $frontier]} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
          if {$next ne ""} {
            lappend chain_faults "chain $chain branches at [$inst getName]"
          }
          set next $inst
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
          lappend frontier [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$ended || $next eq ""} {
      break
    }
    if {[dict exists $chained $next]} {
      lappend chain_faults "[$next getName] in two chains"
      break
    }
    dict set chained $next $chain
    incr size
    dict set domains [domain_of $roots [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend chain_sizes $size
  lappend chain_domains [dict keys $domains]
}

set expected {}
for {set chain 0} {$chain < $::env(CORE_CHAINS)} {incr chain} {
  lappend expected core_clk
}
lappend expected rx_clk0 rx_clk1 rx_clk2 rx_clk3 pclk
result chain_ends [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] faults [lrange $chain_faults 0 2]"
result chain_domains [expr {$chain_domains eq $expected}] "domains by chain: $chain_domains"

set core_sizes [lrange $chain_sizes 0 [expr {$::env(CORE_CHAINS) - 1}]]
set shortest [tcl::mathfunc::min {*}$core_sizes]
set longest [tcl::mathfunc::max {*}$core_sizes]
result chain_balance [expr {$shortest > 0 && $longest <= $shortest * (1.0 + $::env(CHAIN_BALANCE) / 100.0)}] \
  "core chains hold $shortest to $longest flops"

# Spare flops have no scan pins and stay outside the chains by design
set unchained {}
set stages {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && ![dict exists $chained $inst]} {
    lappend unchained [$inst getName]
  }
  if {[string first $::env(SPARE_PREFIX) [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
    incr spare_flops
  }
  if {[string first $::env(SCAN_EXCLUDE) [$inst getName]] >= 0 && [dict exists $chained $inst]} {
    lappend stages [$inst getName]
  }
}
result chain_coverage [expr {[llength $unchained] == 0}] \
  "[dict size $chained] flops in chains, [llength $unchained] scan flops outside [lrange $unchained 0 2],\
  $spare_flops spare flops outside by design"
result chain_exclusions [expr {[llength $stages] == 0}] "[llength $stages] synchronizer stages in chains"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
