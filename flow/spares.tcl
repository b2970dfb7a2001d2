# ==============================================================================
# spares.tcl
# Spare cell groups fixed among the units' registers
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/units.tcl

read_db $results/3_global_place.odb
load_constraints
load_layers

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set reach  [expr {round($::env(SPARE_REACH) * $dbu)}]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------------------
# Registers of the units
# ------------------------------------------------------------------------------

# Positions are those of the legalized global placement
set registers [unit_registers $block]
dict for {unit insts} $registers {
  stop_unless {[llength $insts] > 0} "no registers found for $unit"
}

# ------------------------------------------------------------------------------
# Domains and tiles
# ------------------------------------------------------------------------------

# Each exclusive region is a domain, and the core outside them is one more.
# A domain is cut into tiles no wider or taller than the reach, so every
# point of a tile lies within the reach of its centre.
set domains [dict create]
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    continue
  }
  set boxes [$region getBoundaries]
  stop_unless {[llength $boxes] == 1} "region [$region getName] has [llength $boxes] boxes"
  set box [lindex $boxes 0]
  dict set domains [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
dict set domains core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc domain_of {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return core
  }
  return [[$group getRegion] getName]
}

proc tile_grid {domain} {
  lassign [dict get $::domains $domain] x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / double($::reach)))}]
  set rows [expr {int(ceil(($y1 - $y0) / double($::reach)))}]
  return [list $x0 $y0 [expr {($x1 - $x0) / double($columns)}] [expr {($y1 - $y0) / double($rows)}] $columns $rows]
}

# A tile gets a group when it holds a register of any unit
set tiles [dict create]
dict for {unit insts} $registers {
  foreach inst $insts {
    set domain [domain_of $inst]
    lassign [tile_grid $domain] x0 y0 width height columns rows
    lassign [inst_centre_um $inst] x y
    set column [expr {min($columns - 1, max(0, int(($x * $dbu - $x0) / $width)))}]
    set row [expr {min($rows - 1, max(0, int(($y * $dbu - $y0) / $height)))}]
    dict set tiles [list $domain $row $column] 1
  }
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Rows are kept by their lower edge. Every fixed cell, SRAM with its halo
# and hard placement blockage is taken out of the rows it covers, and soft
# blockages are kept apart. The exclusive regions are taken out for the
# core domain only.
set row_height 0
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] $row
  set row_height [$box dy]
}
set row_bottom [tcl::mathfunc::min {*}[dict keys $rows_at]]

set taken [dict create]
set fenced [dict create]
proc take {store x0 y0 x1 y1} {
  upvar #0 $store spans
  set y [expr {$::row_bottom + int(floor(($y0 - $::row_bottom) / double($::row_height))) * $::row_height}]
  for {} {$y < $y1} {incr y $::row_height} {
    if {$y + $::row_height > $y0 && [dict exists $::rows_at $y]} {
      dict lappend spans $y [list $x0 $x1]
    }
  }
}

set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  take taken [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
# Soft blockages keep groups out of the SRAM pin channels, except for a
# register that placement left inside one, whose nearest sites outside can
# lie half the channel's length away
set soft [dict create]
set soft_boxes {}
set in_channel 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    take soft [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    lappend soft_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    take taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
dict for {domain box} $domains {
  if {$domain ne "core"} {
    take fenced {*}$box
  }
}

# Left edge of the free place nearest the point, for a cell of the width,
# as distance, x and row
proc nearest_site {domain width tx ty} {
  lassign [dict get $::domains $domain] dx0 dy0 dx1 dy1
  set order {}
  foreach y [dict keys $::rows_at] {
    if {$y >= $dy0 && $y + $::row_height <= $dy1} {
      lappend order [list [expr {abs($y + $::row_height / 2 - $ty)}] $y]
    }
  }
  set best {}
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry row_distance y
    if {[llength $best] && $row_distance >= [lindex $best 0]} {
      break
    }
    set spans [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
    if {$domain eq "core" && [dict exists $::fenced $y]} {
      lappend spans {*}[dict get $::fenced $y]
    }
    if {!$::in_channel && [dict exists $::soft $y]} {
      lappend spans {*}[dict get $::soft $y]
    }
    foreach row [dict get $::rows_at $y] {
      set box [$row getBBox]
      set site [$row getSpacing]
      set origin [$box xMin]
      set start [expr {max($origin, $dx0)}]
      set limit [expr {min([$box xMax], $dx1)}]
      foreach gap [free_gaps $start $limit $spans] {
        lassign $gap g0 g1
        set x [expr {min(max($tx - $width / 2, $g0), $g1 - $width)}]
        set x [expr {$origin + int(round(($x - $origin) / double($site))) * $site}]
        if {$x + $width > $g1} {
          incr x -$site
        }
        if {$x < $g0} {
          incr x $site
        }
        if {$x < $g0 || $x + $width > $g1} {
          continue
        }
        set distance [expr {abs($x + $width / 2 - $tx) + $row_distance}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $x $row]
        }
      }
    }
  }
  return $best
}

proc free_gaps {start limit spans} {
  set gaps {}
  set x $start
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {$a > $x} {
      lappend gaps [list $x [expr {min($a, $limit)}]]
    }
    set x [expr {max($x, $b)}]
    if {$x >= $limit} {
      break
    }
  }
  if {$x < $limit} {
    lappend gaps [list $x $limit]
  }
  return $gaps
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# The flop comes first, since it is the widest, and the ties last, amid the
# rest. Its reset is held asserted, so the flop's state is defined, and its
# clock and data are held low.
set kinds [list [list flop $::env(SPARE_FLOP) 1]]
foreach entry $::env(SPARE_GATES) {
  lappend kinds [split $entry :]
}
lappend kinds [list tielo $::env(SPARE_TIE_LOW) 1] [list tiehi $::env(SPARE_TIE_HIGH) 1]
foreach kind $kinds {
  stop_unless {[$db findMaster [lindex $kind 1]] ne "NULL"} "no cell [lindex $kind 1]"
}

proc make_cell {name master domain tx ty} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set site [nearest_site $domain [[$inst getMaster] getWidth] $tx $ty]
  stop_unless {[llength $site]} "no free site for $name in $domain"
  lassign $site distance x row
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  if {$domain ne "core"} {
    [$::block findGroup $domain] addInst $inst
  }
  set box [$inst getBBox]
  dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
  return $inst
}

# A group's cells take the free sites nearest the point, and its inputs
# are tied within the group
set groups [dict create]
set counts [dict create]
set kept {}
set tie_nets {}
proc make_group {domain tx ty} {
  dict incr ::counts $domain
  set group [format "%s_%02d" $domain [dict get $::counts $domain]]
  set insts [dict create]
  foreach kind $::kinds {
    lassign $kind name master count
    for {set index 1} {$index <= $count} {incr index} {
      set label [expr {$count > 1 ? "${name}_$index" : $name}]
      dict set insts $label [make_cell $::prefix${group}_$label $master $domain $tx $ty]
    }
  }

  set low [odb::dbNet_create $::block $::prefix${group}_low]
  set high [odb::dbNet_create $::block $::prefix${group}_high]
  [[dict get $insts tielo] findITerm L] connect $low
  [[dict get $insts tiehi] findITerm H] connect $high
  dict for {label inst} $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {$label eq "flop" && [[$iterm getMTerm] getName] eq "SETN" ? $high : $low}]
      }
    }
    if {$label ne "flop"} {
      lappend ::kept [$inst getName]
    }
  }
  lappend ::tie_nets [$low getName] [$high getName]
  dict set ::groups $group [dict values $insts]
  return $group
}

proc group_centre {group} {
  set xs {}
  set ys {}
  foreach inst [dict get $::groups $group] {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [list [um [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]] \
    [um [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]]
}

foreach tile [lsort -dictionary [dict keys $tiles]] {
  lassign $tile domain row column
  lassign [tile_grid $domain] x0 y0 width height
  make_group $domain [expr {round($x0 + ($column + 0.5) * $width)}] [expr {round($y0 + ($row + 0.5) * $height)}]
}
set tile_groups [dict size $groups]

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# Distance from each register to the centre of its nearest group
set nearest [dict create]
dict for {unit insts} $registers {
  foreach inst $insts {
    dict set nearest $inst [list $unit {*}[inst_centre_um $inst] 1e9]
  }
}
proc update_nearest {group} {
  lassign [group_centre $group] gx gy
  dict for {inst entry} $::nearest {
    lassign $entry unit x y distance
    set distance [expr {min($distance, abs($x - $gx) + abs($y - $gy))}]
    dict set ::nearest $inst [list $unit $x $y $distance]
  }
}
dict for {group insts} $groups {
  update_nearest $group
}

# Legalization and the later repairs move registers a little, so each is
# held here within the reach less a margin. The farthest register beyond that
# gets a group at the free sites nearest to it, and so on until none is
# left. A register gets one such group at most, since one amid blocked
# sites may stay beyond the margin.
set limit [expr {$::env(SPARE_REACH) - $::env(SPARE_MARGIN)}]
set served [dict create]
while 1 {
  set farthest ""
  set worst $limit
  dict for {inst entry} $nearest {
    if {[lindex $entry 3] > $worst && ![dict exists $served $inst]} {
      set worst [lindex $entry 3]
      set farthest $inst
    }
  }
  if {$farthest eq ""} {
    break
  }
  dict set served $farthest 1
  lassign [dict get $nearest $farthest] unit x y
  set in_channel 0
  foreach box $soft_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x * $dbu >= $bx0 && $x * $dbu <= $bx1 && $y * $dbu >= $by0 && $y * $dbu <= $by1} {
      set in_channel 1
    }
  }
  set group [make_group [domain_of $farthest] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set in_channel 0
  update_nearest $group
  puts [format "spares: %s added for %s, from %.1f to %.1f um" $group [$farthest getName] $worst \
    [lindex [dict get $nearest $farthest] 3]]
}
global_connect

# Gates, ties and their nets are kept from repair. The flops stay free,
# because a dont_touch flop stops the tree builder.
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets $tie_nets]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set cells 0
set area 0.0
dict for {group insts} $groups {
  foreach inst $insts {
    incr cells
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "spares: %d groups, %d on tiles and %d added, %d cells, %.1f um2" [dict size $groups] $tile_groups \
  [expr {[dict size $groups] - $tile_groups}] $cells $area]
puts "spares: groups by domain [lsort -stride 2 -index 0 $counts]"

dict for {unit insts} $registers {
  set farthest 0.0
  set where ""
  foreach inst $insts {
    set distance [lindex [dict get $nearest $inst] 3]
    if {$distance > $farthest} {
      set farthest $distance
      set where [format "%s at (%.1f, %.1f)" [$inst getName] {*}[lrange [dict get $nearest $inst] 1 2]]
    }
  }
  puts [format "spares: %-10s %5d registers, farthest %5.1f um from a group, %s" $unit [llength $insts] $farthest $where]
  stop_unless {$farthest <= $::env(SPARE_REACH)} "$unit has a register $farthest um from the nearest group"
}

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------

check_supplies
check_macros
check_timing_setup spares
write_db $results/3_spares.odb
