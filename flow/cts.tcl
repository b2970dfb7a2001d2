# ==============================================================================
# cts.tcl
# Clock trees and timing repair in both modes
# ==============================================================================

source $::env(FLOW_DIR)/late_setup.tcl

read_db $results/3_place.odb
load_constraints
load_layers
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# A port that meets logic other than a buffer, an inverter or a register
# gets a buffer of its own, which later repairs must keep. Clock ports keep
# their test-clock muxes.
proc buffer_like {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]] || [$master isSequential] || [$master isBlock]}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$facing && ![buffer_like $iterm]} {
      set logic 1
    }
  }
  if {$logic} {
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) \
      -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] -buffer_name port_buffer]
    set_dont_touch [get_cells [get_full_name $buffer]]
    lappend port_buffers [$bterm getName]
  }
}
puts "cts: [llength $port_buffers] port buffers on [lrange $port_buffers 0 7]"

# ------------------------------------------------------------------------------
# Pins kept off the tree
# ------------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers. The SRAMs are taken off and hung on the register tree after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $inst [$iterm getNet]]
    $iterm disconnect
  }
}

# The tree builder ignores case analysis and would grow the lane trees from
# pclk through the test inputs of the muxes, so these are left open for the
# build
source $::env(FLOW_DIR)/clock_domains.tcl
set roots [find_clock_roots $block]
set test_clock_net [[$block findBTerm pclk] getNet]
set test_clock_pins {}
foreach root [dict keys $roots] {
  if {$root eq $test_clock_net} {
    continue
  }
  foreach iterm [[[driver_of $root] getInst] getITerms] {
    if {[$iterm getNet] eq $test_clock_net} {
      lappend test_clock_pins $iterm
      $iterm disconnect
    }
  }
}
stop_unless {[llength $test_clock_pins] == 5} "[llength $test_clock_pins] test-clock mux inputs found"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Each tree starts at the net behind its test-clock mux, or at the pclk
# port. Gated bank registers in flit_rx are balanced with the free ones.
# The skew bound is an option of the router's own, so its words come from
# the tool layer.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -apply_ndr none {*}$::env(CTS_SKEW_ARGS)

# ------------------------------------------------------------------------------
# Pins back on their nets
# ------------------------------------------------------------------------------

foreach iterm $test_clock_pins {
  $iterm connect $test_clock_net
}

# The tree is built on the clock wire values above, and every estimate
# behind it follows extraction
use_extraction_estimates

# Each SRAM is clocked with the nearest register of its domain that hangs
# on a tree buffer, on a branch that no clock gate feeds. A gated branch
# would stop the SRAM's clock whenever its gate is off.
proc ungated {net} {
  for {set depth 0} {$depth < 32 && ![dict exists $::roots $net]} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return [dict exists $::roots $net]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![ungated $net]} {
    continue
  }
  dict lappend leaves [domain_of $roots $net] [list {*}[pin_center $clock_pin] $net [$inst getName]]
}

foreach pair $sram_clocks {
  lassign $pair inst root_net
  set domain [dict get $roots $root_net]
  set iterm [$inst findITerm clk]
  lassign [pin_center $iterm] sram_x sram_y
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves $domain] {
    lassign $leaf x y net
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  stop_unless {$best ne ""} "no $domain tree net for [$inst getName]"

  # The SRAM hangs on the net ahead of that leaf's buffer, through a buffer
  # of its own beside it. The registers on the leaf net keep their slew, and
  # the SRAM stays at the depth of the registers.
  set leaf_driver [driver_of $best]
  $iterm connect [[[$leaf_driver getInst] findITerm A] getNet]
  lassign [pin_center $leaf_driver] driver_x driver_y
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) 0] -load_pins [get_pins "[$inst getName]/clk"] \
    -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] -buffer_name sram_clock]
  set_dont_touch [get_cells [get_full_name $buffer]]
  puts [format "cts: %s clock beside %s, %.1f um away" [$inst getName] [[$leaf_driver getInst] getName] \
    [expr {$best_distance / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Tree figures
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner $::corner_names {
  report_clock_skew -corner $corner > $reports/cts_skew_$corner.rpt
}
report_clock_skew

# ------------------------------------------------------------------------------
# Modes behind the tree
# ------------------------------------------------------------------------------

# The port delays count from the mean register arrival once the tree is
# built, so the constraints are read again
load_modes
estimate_parasitics -placement
report_scenes cts

# ------------------------------------------------------------------------------
# Test clock balance
# ------------------------------------------------------------------------------

# In shift mode pclk reaches every tree through the test-clock muxes, and
# the lane and pclk trees are shorter than the core tree. Buffers on the
# mux test inputs, and ahead of the pclk tree, bring those registers to the
# core registers' arrival, which spares hold buffers on every crossing in
# shift mode. Functional clock paths through the muxes are not touched.
proc shift_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene shift_slow -digits 3 $pin]
    stop_unless {[regexp {\(pclk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} \
      "no pclk arrival at [get_full_name $pin]"
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

# Each domain's entry is the mux test input, or for pclk the tree's root
set entries [dict create]
foreach iterm [$test_clock_net getITerms] {
  if {[$iterm isInputSignal] && $iterm ni $test_clock_pins} {
    dict lappend entries pclk $iterm
  }
}
foreach iterm $test_clock_pins {
  dict set entries [dict get $roots [[[$iterm getInst] findITerm Y] getNet]] $iterm
}

set arrivals [dict create]
set samples [dict create]
dict for {domain leaf_list} $leaves {
  set pins {}
  foreach leaf [lrange $leaf_list 0 39] {
    lappend pins [get_pins "[lindex $leaf 3]/CLK"]
  }
  dict set samples $domain $pins
  dict set arrivals $domain [shift_arrival $pins]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]

# Buffers sit at the entry, so the long wire from the port keeps its strong
# driver. Each is added while the gap left is over half the last one's
# delay, taken as 30 ps at the slow corner for the first.
set balance_buffers {}
dict for {domain pins} $samples {
  set arrival [dict get $arrivals $domain]
  set entry_pins [lmap iterm [dict get $entries $domain] {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  lassign [pin_center [lindex [dict get $entries $domain] 0]] entry_x entry_y
  set step 30.0
  while {$target - $arrival > $step / 2.0 && [llength $balance_buffers] < 200} {
    set buffer [insert_buffer -buffer_cell $::env(TEST_CLOCK_BUFFER) -load_pins $entry_pins \
      -location [list [expr {$entry_x / double($dbu)}] [expr {$entry_y / double($dbu)}]] -buffer_name test_clock_balance]
    lappend balance_buffers [get_full_name $buffer]
    set before $arrival
    set arrival [shift_arrival $pins]
    set step [expr {$arrival - $before}]
  }
  puts [format "cts: %-8s shift arrival %6.1f ps, target %6.1f ps" $domain $arrival $target]
}
if {[llength $balance_buffers]} {
  set_dont_touch [get_cells $balance_buffers]
}
puts "cts: [llength $balance_buffers] test clock balance buffers"
report_scenes cts

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

with_mode_ports_free {
  repair_design
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing behind the tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach scene $::scene_names {
  report_checks -scene $scene -path_delay max -group_path_count 5 -format end > $reports/cts_setup_$scene.rpt
  report_checks -scene $scene -path_delay min -group_path_count 5 -format end > $reports/cts_hold_$scene.rpt
  report_checks -scene $scene -path_delay max -fields {slew cap fanout} -digits 1 > $reports/cts_setup_path_$scene.rpt
  report_checks -scene $scene -path_delay min -fields {slew cap fanout} -digits 1 > $reports/cts_hold_path_$scene.rpt
}
report_scenes cts

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------

check_supplies
check_macros
check_timing_behind_tree cts
write_db $results/4_cts.odb
