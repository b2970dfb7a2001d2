# ==============================================================================
# scan.tcl
# Scan flop swap and stitching by location
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

# Constraints are read once the chains are stitched, since the swap replaces
# instances that they name
read_db $results/2_pdn.odb
load_layers

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------

# The scan flop has two more pins, so a new instance takes over the name and
# the nets of the old one
proc replace_flop {inst master} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $::block $master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  return $scan_inst
}

# Each plain flop takes the scan flop of the same drive and threshold. The
# kit's scan flops have QN only, like the plain ones, so every chain inverts.
# Synchronizer and reset synchronizer stages and clock mux cells stay plain.
set excluded $::env(SCAN_EXCLUDE)
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first $excluded $name] >= 0} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  stop_unless {$scan_master ne "NULL"} "no scan flop for $master"
  lappend swapped [replace_flop $inst $scan_master]
}
global_connect
puts "scan: [llength $swapped] flops swapped"

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/clock_domains.tcl
set roots [find_clock_roots $block]

set members [dict create]
foreach inst $swapped {
  set domain [domain_of $roots [[$inst findITerm CLK] getNet]]
  stop_unless {$domain ne ""} "no clock domain for [$inst getName]"
  dict lappend members $domain $inst
}
dict for {domain flops} $members {
  puts "scan: domain $domain holds [llength $flops] scan flops"
}

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

global_placement -density $::env(PLACE_DENSITY) -skip_io

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Flops are ordered along horizontal strips, left to right and back, which
# keeps each link short; the core domain is then cut into equal chains
set strip [expr {round(5.0 * [$block getDbUnitsPerMicron])}]

proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Registers behind one clock gate are chained together. A link between two
# gated groups, or between a group and the ungated registers, meets the
# skew between their branches of the tree, and in shift mode such links
# took nearly every scan-input hold buffer. Groups follow each other by the
# mean height of their registers.
proc gate_of {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

proc gated_serpentine {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [gate_of $inst] $inst
  }
  set keyed {}
  dict for {gate group} $groups {
    set height 0.0
    foreach inst $group {
      set height [expr {$height + [lindex [$inst getLocation] 1]}]
    }
    lappend keyed [list [expr {$height / [llength $group]}] $group]
  }
  set ordered {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend ordered {*}[serpentine [lindex $item 1]]
  }
  puts "scan: [dict size $groups] clock gate groups in [llength $flops] flops"
  return $ordered
}

set chains [dict create]
set core_flops [gated_serpentine [dict get $members core_clk]]
set core_chains $::env(CORE_CHAINS)
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  dict set chains $chain [lrange $core_flops $first $last]
}
foreach lane {0 1 2 3} {
  dict set chains [expr {$core_chains + $lane}] [serpentine [dict get $members rx_clk$lane]]
}
dict set chains [expr {$core_chains + 4}] [serpentine [dict get $members pclk]]

set scan_enable [[$block findBTerm scan_en] getNet]
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

dict for {chain flops} $chains {
  stop_unless {[llength $flops] > 0} "chain $chain is empty"
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  stop_unless {$head ne "NULL"} "scan_in\[$chain\] has no net"
  set previous $head
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [output_net $inst]
  }

  # The port buffer that held scan_out low now carries the chain tail
  set tail_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_driver [driver_of $tail_net]
  stop_unless {$port_driver ne "NULL"} "scan_out\[$chain\] has no driver"
  set driver_input ""
  foreach iterm [[$port_driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set driver_input $iterm
    }
  }
  stop_unless {$driver_input ne ""} "scan_out\[$chain\] is not driven by a buffer"
  $driver_input disconnect
  $driver_input connect $previous
  puts "scan: chain $chain holds [llength $flops] flops"
}

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------

set sizes {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend sizes [llength [dict get $chains $chain]]
}
set shortest [tcl::mathfunc::min {*}$sizes]
set longest [tcl::mathfunc::max {*}$sizes]
stop_unless {$longest <= $shortest * (1.0 + $::env(CHAIN_BALANCE) / 100.0)} "core chains unbalanced: $shortest to $longest"

load_constraints
check_supplies
check_macros
check_timing_setup scan
write_db $results/2_scan.odb
