# ==============================================================================
# lane_clocks.tcl
# Lane clock trees, capture registers and delay cells
# ==============================================================================

proc lane_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc lane_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc lane_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Test-clock mux that the lane's clock port feeds, and its output
proc lane_clock_mux {lane} {
  set net [[[ord::get_db_block] findBTerm rx_clk$lane] getNet]
  stop_unless {[llength [$net getITerms]] == 1} "rx_clk$lane feeds more than its test-clock mux"
  return [[lindex [$net getITerms] 0] getInst]
}

proc lane_mux_output {lane} {
  foreach iterm [[lane_clock_mux $lane] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "no connected output on the test-clock mux of rx_clk$lane"
}

proc lane_root_net {lane} {
  return [[lane_mux_output $lane] getNet]
}

# ------------------------------------------------------------------------------
# Capture registers
# ------------------------------------------------------------------------------

proc lane_inputs {lane} {
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^pipe_rx_(data$lane\\\[|valid$lane\$)" [$bterm getName]]} {
      lappend ports $bterm
    }
  }
  return [lsort -command {apply {{a b} {
    expr {[lindex [lane_bterm_center $a] 0] - [lindex [lane_bterm_center $b] 0]}
  }}} $ports]
}

proc lane_bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register that a PIPE input reaches through its port buffer and gates
proc lane_capture_register {bterm} {
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 12} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          return $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  error "no capture register behind [$bterm getName]"
}

# The capture registers stand above their pins at the bottom of the lane
# region, interleaved over as many rows as a register is wide in pin
# pitches, and the lane's test-clock mux at its clock pin. They are fixed
# while the rest is placed around them.
proc fix_lane_capture {} {
  set block [ord::get_db_block]
  set fixed {}
  foreach lane {0 1 2 3} {
    set region [$block findRegion lane$lane]
    set bottom [[lindex [$region getBoundaries] 0] yMin]
    set ports [lane_inputs $lane]
    set registers [lmap bterm $ports {lane_capture_register $bterm}]
    set pitch [expr {([lindex [lane_bterm_center [lindex $ports end]] 0] - [lindex [lane_bterm_center [lindex $ports 0]] 0]) \
      / double([llength $ports] - 1)}]
    set width [[[lindex $registers 0] getMaster] getWidth]
    set rows [expr {int(ceil($width / $pitch))}]
    set height [[[lindex $registers 0] getMaster] getHeight]
    set index 0
    foreach bterm $ports inst $registers {
      set x [expr {[lindex [lane_bterm_center $bterm] 0] - $width / 2}]
      set y [expr {$bottom + ($index % $rows) * $height}]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus FIRM
      lappend fixed $inst
      incr index
    }
    set mux [lane_clock_mux $lane]
    set clock_pin [$block findBTerm rx_clk$lane]
    $mux setLocation [expr {int([lindex [lane_bterm_center $clock_pin] 0] - [[$mux getMaster] getWidth] / 2)}] $bottom
    $mux setPlacementStatus FIRM
    lappend fixed $mux
    puts [format "place: lane %d capture registers fixed at their pins over %d rows, clock mux at rx_clk%d" \
      $lane $rows $lane]
  }
  return $fixed
}

proc release_lane_capture {fixed} {
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------------------------
# Lane trees
# ------------------------------------------------------------------------------

# Buffers and register clock pins below a root net
proc lane_tree {root} {
  set buffers {}
  set sinks {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        stop_unless {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} \
          "[$inst getName] on the tree of [$root getName] is no register"
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

# Sinks in equal shares, first into columns by x, then each column into rows
# by y
proc lane_clusters {sinks size} {
  set points {}
  foreach iterm $sinks {
    lappend points [list $iterm {*}[lane_pin_center $iterm]]
  }
  set count [expr {int(ceil([llength $points] / double($size)))}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(1, round(sqrt($count * $width / double($height))))}]
  set rows [expr {int(ceil($count / double($columns)))}]
  set clusters {}
  foreach column [lane_split [lsort -integer -index 1 $points] $columns] {
    foreach cluster [lane_split [lsort -integer -index 2 $column] $rows] {
      lappend clusters $cluster
    }
  }
  return $clusters
}

proc lane_split {items parts} {
  set result {}
  set total [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last [expr {($part + 1) * $total / $parts - 1}]
    if {$last >= $first} {
      lappend result [lrange $items $first $last]
    }
  }
  return $result
}

proc lane_centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [lane_um [expr {$x / [llength $points]}]] [lane_um [expr {$y / [llength $points]}]]]
}

# The tree builder gives each lane three to five levels under its test-clock
# mux, and every level adds to the hold need of the PIPE inputs. Its tree is
# taken out and replaced by a root buffer amid the leaves, which drives a
# leaf buffer for each cluster of sinks. A root beside the mux would clock
# the capture registers some 5 ps earlier, but it doubles the lane's skew
# and with it the hold buffers on the lane's own scan paths.
proc build_lane_trees {} {
  set block [ord::get_db_block]
  foreach lane {0 1 2 3} {
    set root [lane_root_net $lane]
    lassign [lane_tree $root] buffers sinks
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $root
    }
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }

    set leaves {}
    set centers {}
    foreach cluster [lane_clusters $sinks $::env(LANE_CLUSTER_SIZE)] {
      set location [lane_centroid $cluster]
      set leaf [insert_buffer -buffer_cell $::env(LANE_LEAF_BUFFER) \
        -load_pins [lmap point $cluster {lane_pin [lindex $point 0]}] -location $location \
        -buffer_name lane${lane}_leaf -net_name lane${lane}_leaf]
      set leaf [$block findInst [get_full_name $leaf]]
      lappend leaves [lane_pin [$leaf findITerm A]]
      lappend centers [list $leaf {*}[lane_pin_center [$leaf findITerm A]]]
    }
    insert_buffer -buffer_cell $::env(LANE_ROOT_BUFFER) -load_pins $leaves -location [lane_centroid $centers] \
      -buffer_name lane${lane}_root -net_name lane${lane}_trunk
    puts [format "cts: rx_clk%d tree of %d buffers replaced by a root and %d leaves over %d sinks" \
      $lane [llength $buffers] [llength $leaves] [llength $sinks]]
  }
  report_lane_trees
}

# Mean, spread and latest arrival over each lane's sinks, and the capture
# registers' distance from the mean
proc report_lane_trees {} {
  estimate_parasitics -placement
  foreach lane {0 1 2 3} {
    set clock rx_clk$lane
    set captures [lmap bterm [lane_inputs $lane] {[lane_capture_register $bterm] getName}]
    lassign [lane_tree [lane_root_net $lane]] buffers sinks
    foreach scene $::corner_names {
      set middles {}
      set capture_middles {}
      set latest 0.0
      foreach iterm $sinks {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 [lane_pin $iterm]]
        stop_unless {[regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} \
          "no $clock arrival at [[$iterm getInst] getName]"
        set middle [expr {($early + $late) / 2.0}]
        lappend middles $middle
        if {[[$iterm getInst] getName] in $captures} {
          lappend capture_middles $middle
        }
        set latest [expr {max($latest, $late)}]
      }
      set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
      puts [format "cts: %-7s %-7s mean %6.1f ps, skew %5.1f ps, latest %6.1f ps, capture %+5.1f to %+5.1f ps" \
        $clock $scene $mean [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] $latest \
        [expr {[tcl::mathfunc::min {*}$capture_middles] - $mean}] [expr {[tcl::mathfunc::max {*}$capture_middles] - $mean}]]
    }
  }
}

# ------------------------------------------------------------------------------
# Capture delay cells
# ------------------------------------------------------------------------------

# Worst hold slack at the capture register of each PIPE input, by scene
proc lane_hold_slacks {registers scene} {
  set pins [lmap inst $registers {get_pins "[$inst getName]/D"}]
  set slacks [dict create]
  foreach path [find_timing_paths -to $pins -path_delay min -scene $scene -group_path_count [llength $pins] \
      -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return [lmap pin $pins {dict get $slacks [get_full_name $pin]}]
}

# Delay that each register still needs for the target slack, as one value
# per scene
proc lane_needs {registers target} {
  set by_scene [lmap scene $::corner_names {
    lmap slack [lane_hold_slacks $registers $scene] {expr {$target - $slack}}
  }]
  set needs {}
  for {set index 0} {$index < [llength $registers]} {incr index} {
    lappend needs [lmap scene_needs $by_scene {lindex $scene_needs $index}]
  }
  return $needs
}

proc lane_add_delay {inst cell} {
  set iterm [$inst findITerm D]
  lassign [lane_pin_center $iterm] x y
  set buffer [insert_buffer -buffer_cell $cell -load_pins [lane_pin $iterm] \
    -location [list [lane_um $x] [lane_um $y]] -buffer_name hold]
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

proc lane_swap {inst cell} {
  $inst swapMaster [[ord::get_db] findMaster $cell]
}

proc lane_covers {delays needs} {
  foreach delay $delays need $needs {
    if {$delay < $need} {
      return 0
    }
  }
  return 1
}

# The PIPE inputs are timed at the clock pin with no minimum delay, so each
# capture register needs about the lane's insertion delay in its data path.
# Delay cells go in front of its D pin: as many of the largest as the need
# at both corners asks, then each sized down while the need stays covered,
# and up again where the timed chain falls short. The need counts from the
# hold margin plus a reserve for the clock wires that routing adds.
proc insert_lane_delay_cells {} {
  set cells $::env(HOLD_DELAY_CELLS)
  set largest [lindex $cells end]
  unset_dont_use $cells
  set target [expr {$::env(HOLD_MARGIN) + $::env(LANE_HOLD_RESERVE)}]
  set registers {}
  foreach lane {0 1 2 3} {
    lappend registers {*}[lmap bterm [lane_inputs $lane] {lane_capture_register $bterm}]
  }
  set needs [lane_needs $registers $target]

  # Delay of the largest cell alone before a register, and of each cell
  # behind it in a chain, at each corner
  set first [lindex $registers 0]
  set alone [lane_add_delay $first $largest]
  set with_one [lindex [lane_needs [list $first] $target] 0]
  set first_delay [lmap need [lindex $needs 0] after $with_one {expr {$need - $after}}]
  set probe [lane_add_delay $first $largest]
  set delays [dict create]
  foreach cell $cells {
    lane_swap $probe $cell
    dict set delays $cell [lmap need $with_one after [lindex [lane_needs [list $first] $target] 0] {expr {$need - $after}}]
  }
  lane_swap $probe $largest
  puts [format "cts: first delay cell %.1f/%.1f ps, in a chain %s (slow/fast)" {*}$first_delay \
    [join [dict values [dict map {cell delay} $delays {format "%s %.1f/%.1f ps" [lindex [split $cell _] 0] {*}$delay}]] {, }]]

  # As many of the largest cell as the need asks
  set chains [dict create]
  foreach inst $registers need $needs {
    set total [lmap delay $first_delay {expr {0.0}}]
    set count 0
    while {![lane_covers $total $need] && $count < 8} {
      set step [if {$count == 0} {set first_delay} else {dict get $delays $largest}]
      set total [lmap sum $total delay $step {expr {$sum + $delay}}]
      incr count
    }
    set chain {}
    if {$inst eq $first} {
      set chain [list $alone $probe]
    }
    while {[llength $chain] < $count} {
      lappend chain [lane_add_delay $inst $largest]
    }
    dict set chains $inst $chain
  }

  # Each cell sized down by what the timed chain has to spare
  set spares [lmap slacks [lane_needs $registers $target] {lmap need $slacks {expr {-$need}}}]
  foreach inst $registers spare $spares {
    foreach cell [dict get $chains $inst] {
      foreach smaller [lreverse [lrange $cells 0 end-1]] {
        set saved [lmap large [dict get $delays $largest] small [dict get $delays $smaller] {expr {$large - $small}}]
        if {[lane_covers $spare $saved]} {
          set best $smaller
          set best_saved $saved
        }
      }
      if {[info exists best]} {
        lane_swap $cell $best
        set spare [lmap left $spare saved $best_saved {expr {$left - $saved}}]
        unset best
      }
    }
  }

  # Chains that fall short get their smallest cell one size up
  for {set round 0} {$round < 4} {incr round} {
    set short 0
    foreach inst $registers need [lane_needs $registers $target] {
      if {[tcl::mathfunc::max {*}$need] <= 0} {
        continue
      }
      incr short
      set chain [dict get $chains $inst]
      set sizes [lmap cell $chain {lsearch $cells [[$cell getMaster] getName]}]
      set index [lsearch -exact -integer $sizes [tcl::mathfunc::min {*}$sizes]]
      if {[lindex $sizes $index] < [llength $cells] - 1} {
        lane_swap [lindex $chain $index] [lindex $cells [expr {[lindex $sizes $index] + 1}]]
      } else {
        dict lappend chains $inst [lane_add_delay $inst [lindex $cells 0]]
      }
    }
    if {$short == 0} {
      break
    }
  }
  set_dont_use $cells

  set counts [dict create]
  dict for {inst chain} $chains {
    foreach cell $chain {
      dict incr counts [[$cell getMaster] getName]
    }
  }
  set pins [lmap inst $registers {get_pins "[$inst getName]/D"}]
  set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max -scene [lindex $::corner_names 0]] 0] slack]
  set short [tcl::mathfunc::max {*}[concat {*}[lane_needs $registers $::env(HOLD_MARGIN)]]]
  puts [format "cts: %d delay cells on %d PIPE inputs (%s), hold margin short by %.1f ps at most, setup slack %.1f ps" \
    [tcl::mathop::+ {*}[dict values $counts]] [llength $registers] [lsort -stride 2 -index 0 $counts] $short $setup]
}

# ------------------------------------------------------------------------------
# Lane region members
# ------------------------------------------------------------------------------

# Lane of a buffer through the buffers that it drives, or "" where its loads
# leave one lane
proc lane_of_loads {inst cache} {
  upvar 1 $cache known
  if {[dict exists $known $inst]} {
    return [dict get $known $inst]
  }
  set group [$inst getGroup]
  set lane ""
  if {$group ne "NULL"} {
    set lane [$group getName]
  } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    dict set known $inst ""
    set net [[$inst findITerm Y] getNet]
    set lanes {}
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend lanes [lane_of_loads [$load getInst] known]
        }
      }
    }
    set lanes [lsort -unique $lanes]
    if {[llength $lanes] == 1 && [string match lane* [lindex $lanes 0]]} {
      set lane [lindex $lanes 0]
    }
  }
  dict set known $inst $lane
  return $lane
}

# Clock, repair and hold cells join no group and would be legalized outside
# the exclusive lane regions, at their edges. A cell without a group whose
# loads all lie in one lane joins that lane's group.
proc join_lane_regions {stage} {
  set block [ord::get_db_block]
  set joined [dict create]
  set known [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master getType] ne "CORE" || [$master isBlock]
        || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set lane [lane_of_loads $inst known]
    if {$lane ne "" && [$inst getGroup] eq "NULL"} {
      [$block findGroup $lane] addInst $inst
      dict incr joined $lane
    }
  }
  puts "$stage: cells joined to lane regions [lsort -stride 2 -index 0 $joined]"
}
