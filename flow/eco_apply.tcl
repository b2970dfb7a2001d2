# ==============================================================================
# eco_apply.tcl
# Functional patch, scan and placement on the 1.0 database
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_domains.tcl
source $::env(FLOW_DIR)/eco_setup.tcl

read_db $::env(ECO_START)/6_final.odb
load_layers
set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUST)
set_global_routing_layer_adjustment $::env(ROUTE_UPPER_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_UPPER_LAYER_ADJUST)
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Released cells held in place
# ------------------------------------------------------------------------------

# Every released cell is locked for the whole stage, so that the legalizer
# finds room for the new cells without moving one of them
remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
  $inst setPlacementStatus LOCKED
}
puts "eco: [dict size $released] released cells locked"

global_route -start_incremental

# ------------------------------------------------------------------------------
# Scan chains before the patch
# ------------------------------------------------------------------------------

# A link runs from a QN through repeaters to exactly one SI pin, and the
# last one to the chain's scan output
proc next_link {net chain} {
  set found {}
  set ended 0
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        set ended 1
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $ended $found]
}

set chain_count [expr {$::env(CORE_CHAINS) + 5}]

proc trace_chains {} {
  set chains [dict create]
  for {set chain 0} {$chain < $::chain_count} {incr chain} {
    set flops {}
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
      lassign [next_link $net $chain] ended found
      stop_unless {[llength $found] <= 1} "scan chain $chain branches after [llength $flops] flops"
      if {$ended || [llength $found] == 0} {
        break
      }
      lappend flops [lindex $found 0]
      set net [[lindex $found 0] findITerm QN]
      set net [$net getNet]
    }
    stop_unless {$ended} "scan chain $chain does not reach scan_out\[$chain\]"
    dict set chains $chain $flops
  }
  return $chains
}

set chains_before [trace_chains]

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# Instance names keep the database's escaped brackets, so that a new
# register is written like its released neighbours
proc database_name {name} {
  return [string map {\\\[ \[ \\\] \]} $name]
}
proc escaped_name {name} {
  return [string map {\[ \\\[ \] \\\]} [database_name $name]]
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  stop_unless {$inst ne "NULL"} "patch names instance $name, which the database lacks"
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [escaped_name $name]]
  }
  stop_unless {$net ne "NULL"} "patch names net $name, which the database lacks"
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  stop_unless {$iterm ne "NULL"} "[$inst getName] has no pin $pin"
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set channel [open $::env(ECO_PATCH)]
set records [split [read $channel] "\n"]
close $channel

set added {}
set removals {}
set connections 0
foreach record $records {
  if {$record eq "" || [string index $record 0] eq "#"} {
    continue
  }
  set fields [split $record " "]
  switch [lindex $fields 0] {
    net {
      stop_unless {[$block findNet [lindex $fields 1]] eq "NULL"} "net [lindex $fields 1] exists already"
      touch [odb::dbNet_create $block [lindex $fields 1]]
    }
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      stop_unless {$master ne "NULL"} "no cell $master_name"
      stop_unless {[$block findInst $name] eq "NULL"} "instance $name exists already"
      lappend added [odb::dbInst_create $block $master [escaped_name $name]]
    }
    connect {
      lassign $fields - inst_name pin net_name
      connect_pin [find_inst $inst_name] $pin [find_net $net_name]
      incr connections
    }
    disconnect {
      lassign $fields - inst_name pin
      set iterm [[find_inst $inst_name] findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
      incr connections
    }
    remove {
      lappend removals [find_inst [lindex $fields 1]]
    }
    default {
      error "unreadable patch record: $record"
    }
  }
}
global_connect
puts "eco: patch adds [llength $added] cells and reconnects $connections pins"

# ------------------------------------------------------------------------------
# Removed cells
# ------------------------------------------------------------------------------

# Gates go first, so that a removed scan flop keeps only its chain link.
# The flop's successor then takes the flop's own scan input.
proc remove_inst {inst} {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

set flops {}
set gates 0
foreach inst $removals {
  if {[$inst findITerm SI] eq "NULL"} {
    remove_inst $inst
    incr gates
  } else {
    lappend flops $inst
  }
}
set removed_flops {}
foreach inst $flops {
  set scan_input [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      stop_unless {[$iterm isInputSignal]} "[$inst getName] still drives [[$iterm getInst] getName]"
      connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $scan_input
    }
  }
  stop_unless {[llength [$output getBTerms]] == 0} "[$inst getName] drives a port"
  lappend removed_flops $inst
  remove_inst $inst
}
puts "eco: $gates gates and [llength $removed_flops] flops removed"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it shares a signal net
# with, among cells already placed. Cells that reach only new cells wait
# for a later pass.
proc neighbour_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other_inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Lane logic is fenced in exclusive regions, which keep out every cell of
# no group. A new cell joins the group that holds most of the cells it
# shares a signal net with, in passes, so that cells between new cells
# follow their neighbours.
proc group_votes {inst} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ([dict exists $::grouped $other_inst] == 0 && [$other_inst getPlacementStatus] eq "NONE")} {
        continue
      }
      set group [$other_inst getGroup]
      dict incr votes [expr {$group eq "NULL" ? "" : [$group getName]}]
    }
  }
  return $votes
}

set grouped [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    set votes [group_votes $inst]
    if {[dict size $votes] == 0} {
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set current [$inst getGroup]
    if {$current ne "NULL" && [$current getName] ne $best} {
      $current removeInst $inst
    }
    if {$best ne "" && ([$inst getGroup] eq "NULL")} {
      [$block findGroup $best] addInst $inst
    }
    dict set grouped $inst $best
  }
}
set members [dict create]
dict for {inst group} $grouped {
  dict incr members [expr {$group eq "" ? "none" : $group}]
}
puts "eco: new cells by region: $members"

set unplaced $added
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
  set waiting {}
  set centres {}
  foreach inst $unplaced {
    set centre [neighbour_centre $inst]
    if {$centre eq ""} {
      lappend waiting $inst
    } else {
      lappend centres $inst $centre
    }
  }
  foreach {inst centre} $centres {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
stop_unless {[llength $unplaced] == 0} "[llength $unplaced] new cells reach no placed cell"

# From those starts, the wire length of the new cells' nets is brought to
# its least with every released cell held, before legalization
global_placement -skip_nesterov_place
detailed_placement
check_placement -verbose

set displacement 0.0
foreach inst $added {
  set centre [neighbour_centre $inst]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])) / double($dbu)}]
  set displacement [expr {max($displacement, $distance)}]
}
puts [format "eco: %d new cells placed, largest distance from their pins' centre %.1f um" [llength $added] $displacement]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# A new flop enters its domain's chain just ahead of the nearest chained
# flop, which keeps the new link short and changes one chain by one flop
set roots [find_clock_roots $block]
set chain_of [dict create]
dict for {chain flops} $chains_before {
  foreach inst $flops {
    if {$inst ni $removed_flops} {
      dict set chain_of $inst $chain
    }
  }
}

proc nearest_chained {inst domain} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  dict for {other chain} $::chain_of {
    if {[domain_of $::roots [[$other findITerm CLK] getNet]] ne $domain} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

set new_flops {}
foreach inst $added {
  if {[$inst findITerm SI] ne "NULL"} {
    lappend new_flops $inst
  }
}
foreach inst $new_flops {
  set domain [domain_of $roots [[$inst findITerm CLK] getNet]]
  stop_unless {$domain ne ""} "no clock domain for [$inst getName]"
  set successor [nearest_chained $inst $domain]
  stop_unless {$successor ne ""} "no chained flop in $domain for [$inst getName]"
  connect_pin $inst SE [[$successor findITerm SE] getNet]
  connect_pin $inst SI [[$successor findITerm SI] getNet]
  connect_pin $successor SI [[$inst findITerm QN] getNet]
  dict set chain_of $inst [dict get $chain_of $successor]
  puts "eco: [$inst getName] in $domain joins chain [dict get $chain_of $successor] ahead of [$successor getName]"
}

set chains_after [trace_chains]
set core_sizes {}
dict for {chain flops} $chains_after {
  puts "scan: chain $chain holds [llength $flops] flops"
  if {$chain < $::env(CORE_CHAINS)} {
    lappend core_sizes [llength $flops]
  }
}
set shortest [tcl::mathfunc::min {*}$core_sizes]
set longest [tcl::mathfunc::max {*}$core_sizes]
stop_unless {$longest <= $shortest * (1.0 + $::env(CHAIN_BALANCE) / 100.0)} "core chains unbalanced: $shortest to $longest"
puts "eco: core chains hold $shortest to $longest flops"

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

# Every net that gained or lost a pin loses its wires, so that the router
# takes it anew from the global route. Nets left without pins go.
set rerouted 0
set emptied 0
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route, $emptied nets left without pins removed"

# ------------------------------------------------------------------------------
# Released cells freed again
# ------------------------------------------------------------------------------

set moved 0
dict for {name placement} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $placement status location
  if {[$inst getLocation] ne $location} {
    incr moved
  }
  $inst setPlacementStatus $status
}
puts "eco: $moved released cells moved"
stop_unless {$moved == 0} "$moved released cells moved"

# ------------------------------------------------------------------------------
# Global route of the changed nets
# ------------------------------------------------------------------------------

# The incremental route may leave an edge over the capacity that global
# routing keeps in reserve, which the detailed router still has. Such edges
# are counted, and the detailed route's markers decide.
set congestion $reports/eco_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
puts "eco: [count_overflow $congestion] gcell edges over their reserved capacity after the incremental global route"

check_supplies
check_macros
write_db $results/eco_place.odb
