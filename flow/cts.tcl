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
set dbu [$block getDbUnitsPerMicron]

proc microns {x y} {
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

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

source $::env(FLOW_DIR)/clock_gates.tcl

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

# The lanes get trees of their own
source $::env(FLOW_DIR)/lane_clocks.tcl
build_lane_trees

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

set sram_taps {}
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

  # The SRAM hangs on the net ahead of that leaf's buffer, through a strong
  # buffer of its own beside it, so the registers on the leaf net keep
  # their slew
  set leaf_driver [driver_of $best]
  $iterm connect [[[$leaf_driver getInst] findITerm A] getNet]
  lassign [pin_center $leaf_driver] driver_x driver_y
  set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins "[$inst getName]/clk"] \
    -location [microns $driver_x $driver_y] -buffer_name sram_clock]
  lappend sram_taps [list $inst [$block findInst [get_full_name $buffer]] $best $domain]
  puts [format "cts: %s clock beside %s, %.1f um away" [$inst getName] [[$leaf_driver getInst] getName] \
    [expr {$best_distance / double($dbu)}]]
}

# The SRAM's own buffer and its longer wire put its clock 35 to 50 ps behind
# the registers of its leaf, which took hold buffers on most SRAM inputs
# (50 ps hold time). Where the SRAM is late, its buffer moves one level up
# the tree, beside that level's buffer, if this brings the SRAM closer to
# the registers at the worse corner.
proc clock_arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  stop_unless {[regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} \
    "no $clock arrival at [get_full_name $pin] in $scene"
  return [expr {($early + $late) / 2.0}]
}

# SRAM arrival less the mean of the leaf's registers, at the slow and fast
# corners
proc sram_lag {sram leaf_net clock} {
  set lags {}
  foreach scene $::corner_names {
    set registers {}
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend registers [clock_arrival [pin_of $iterm] $scene $clock]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    lappend lags [expr {[clock_arrival [get_pins "[$sram getName]/clk"] $scene $clock] - $mean}]
  }
  return $lags
}

proc worst_lag {lags} {
  return [tcl::mathfunc::max {*}[lmap lag $lags {expr {abs($lag)}}]]
}

estimate_parasitics -placement
foreach tap $sram_taps {
  lassign $tap sram buffer leaf_net domain
  set lags [sram_lag $sram $leaf_net $domain]
  set tap_net [[$buffer findITerm A] getNet]
  set upper [[driver_of $tap_net] getInst]
  if {[tcl::mathfunc::max {*}$lags] > 0 && [string match BUF* [[$upper getMaster] getName]]} {
    set location [$buffer getLocation]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$upper findITerm A] getNet]
    $buffer setLocation {*}[pin_center [$upper findITerm A]]
    estimate_parasitics -placement
    set raised [sram_lag $sram $leaf_net $domain]
    if {[worst_lag $raised] < [worst_lag $lags]} {
      set lags $raised
    } else {
      $input disconnect
      $input connect $tap_net
      $buffer setLocation {*}$location
      estimate_parasitics -placement
    }
  }
  puts [format "cts: %s clock on %s, %+.1f ps slow, %+.1f ps fast from its leaf's registers" \
    [$sram getName] [[[$buffer findITerm A] getNet] getName] {*}$lags]
  set_dont_touch [get_cells [$buffer getName]]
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
# Test clock port
# ------------------------------------------------------------------------------

# The pclk port drives some 40 fF of wire to five muxes and the pclk tree,
# with a slew of 174 ps at the slow corner and 68 ps at the fast one. The
# first cell of every entry then scales by more than two between corners,
# against 1.6 for the trees. A strong buffer at the port keeps the slew
# near the trees' own.
set port_box [[$block findBTerm pclk] getBBox]
set port_buffer [insert_buffer -buffer_cell $::env(TEST_CLOCK_PORT_BUFFER) -net [get_nets pclk] \
  -location [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]] \
  -buffer_name test_clock_port]
set_dont_touch $port_buffer
set test_clock_net [[[$block findInst [get_full_name $port_buffer]] findITerm Y] getNet]

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# The repair buffers long input nets, such as a scan input's from the left
# edge to a lane, and shortens their delay at the fast corner. It runs ahead
# of the test clock balance so that the balance reads those inputs' hold
# slack as the later stages will see it.
with_mode_ports_free {
  repair_design
}
reload_shift_mode

# The setup repair resizes and swaps the threshold of thousands of cells,
# the input paths into the lanes among them, and moves their hold slack in
# shift mode by some tens of ps. With BALANCE_AFTER_SETUP_REPAIR it runs
# here, so that the balance reads the slack that the hold repair will see.
# Its own work does not depend on the balance, whose buffers sit on the
# test-clock inputs of the muxes and leave the functional mode as it was.
if {$::env(BALANCE_AFTER_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  reload_shift_mode
}

# ------------------------------------------------------------------------------
# Test clock balance
# ------------------------------------------------------------------------------

# In shift mode pclk reaches every tree through the test-clock muxes, and
# the lane and pclk trees are shorter than the core tree. Buffers at each
# mux test input, and ahead of the pclk tree, delay a domain's registers
# against the others. A balance of mean arrivals at the slow corner left
# the pclk registers 18 ps early at the fast one, and the derates, which
# no common clock path offsets between domains, add about 5% of the
# arrival to every crossing. So the delay of each domain is chosen for the
# hold paths that cross into and out of it, at both corners.
#
# No functional limit asks for pclk's own balance, but two shift-mode hold
# checks at the fast corner do: the paths from the pclk registers into
# core_clk registers, and the outputs, whose shift-mode delays count from
# the mean arrival over every register. A tree trial on the 1.2 sources
# without it took 1,354 hold buffers at 141 core_clk register inputs and
# 281 at 34 outputs, 3,755 in all against 2,504 with it.
proc shift_arrival {pins scene} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    stop_unless {[regexp {\(pclk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} \
      "no pclk arrival at [get_full_name $pin] in $scene"
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

proc arrivals {pins} {
  return [list [shift_arrival $pins shift_slow] [shift_arrival $pins shift_fast]]
}

# Domain of every register and SRAM, and of the ports
set register_domain [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  foreach name {CLK clk} {
    set clock_pin [$inst findITerm $name]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && ![string match ICG* [$master getName]]} {
      dict set register_domain [$inst getName] [domain_of $roots [$clock_pin getNet]]
    }
  }
}
proc pin_domain {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getName]
  return [expr {[dict exists $::register_domain $name] ? [dict get $::register_domain $name] : "other"}]
}

# Hold paths in shift mode whose ends lie in two domains, or at a port, by
# endpoint, as scene, launch, capture and slack. A domain is moved by at
# most the window, so paths with more slack than the margin and the window
# cannot fall short and are left out.
set balance_window 250.0
proc crossing_paths {} {
  set paths [dict create]
  foreach scene {shift_slow shift_fast} {
    foreach path_end [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 \
        -endpoint_path_count 4 -slack_max [expr {$::env(HOLD_MARGIN) + $::balance_window}]] {
      set endpoint [get_property $path_end endpoint]
      set launch [pin_domain [get_property $path_end startpoint]]
      set capture [pin_domain $endpoint]
      if {$launch ne $capture} {
        dict lappend paths [get_full_name $endpoint] [list $scene $launch $capture [get_property $path_end slack] \
          [get_full_name [get_property $path_end startpoint]]]
        dict set ::endpoint_pins [get_full_name $endpoint] $endpoint
      }
    }
  }
  return $paths
}

# Hold buffers that an endpoint takes in the functional mode whatever the
# balance, in buffer delays of each corner. The PIPE inputs, for one, take
# more there than any shift of their lane would ask.
set functional_need [dict create]
set endpoint_pins [dict create]
proc functional_need {endpoint units} {
  if {![dict exists $::functional_need $endpoint]} {
    set need 0.0
    foreach scene $::corner_names {
      set path_end [lindex [find_timing_paths -to [dict get $::endpoint_pins $endpoint] -path_delay min -scene $scene] 0]
      if {$path_end ne ""} {
        set need [expr {max($need, ($::env(HOLD_MARGIN) - [get_property $path_end slack]) / [dict get $units $scene])}]
      }
    }
    dict set ::functional_need $endpoint $need
  }
  return [dict get $::functional_need $endpoint]
}

# Endpoint kind as the hold buffer report names it
set crossing_kinds [dict create]
proc crossing_kind {endpoint} {
  if {![dict exists $::crossing_kinds $endpoint]} {
    set pin [dict get $::endpoint_pins $endpoint]
    if {[get_property $pin is_port]} {
      set kind "output port"
    } elseif {[[[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      set kind "SRAM input"
    } else {
      set kind [get_property $pin lib_pin_name]
      if {$kind in {RESETN SETN}} {
        set kind "async reset"
      }
    }
    dict set ::crossing_kinds $endpoint $kind
  }
  return [dict get $::crossing_kinds $endpoint]
}

# Hold buffers that a domain's crossings add to the functional ones, when its
# registers are moved later by the given delays. A later launch adds to the
# slack, a later capture takes from it, and an endpoint takes buffers for
# the scene that needs the most. The repair mends a crossing endpoint with
# one delay cell of up to about 40 ps at the fast corner, so an endpoint
# that falls short counts once, whatever its need, unless the functional
# mode buffers it anyway. Its need in buffer delays only breaks ties. The
# endpoints are also kept by the launch and capture domains of the path
# that needs the most and by their kind, in ::shortfall_classes. A class
# that the reference table has at none also takes the endpoints within a
# guard above the margin, because the repair after global routing pads
# endpoints that the tree stage's estimate left just above it.
#
# With HOLD_BALANCE_STEP above zero, a class counts the repair's delay cells
# in place of its endpoints, since the reference table counts cells: the
# need in buffer delays over the step, rounded up, at least one. The
# endpoints of an input port share the cells on the port's net, so they
# count once, at their largest need.
proc shortfall {paths domain shifts units} {
  set short 0
  set delays 0.0
  set ::shortfall_classes [dict create]
  set step $::env(HOLD_BALANCE_STEP)
  set cell_needs [dict create]
  dict for {endpoint endpoint_paths} $paths {
    set need -inf
    set guarded -inf
    set moved 0
    set class {}
    set start {}
    foreach path $endpoint_paths {
      lassign $path scene launch capture slack path_start
      if {$launch eq $domain} {
        set slack [expr {$slack + [dict get $shifts $scene]}]
        set moved 1
      } elseif {$capture eq $domain} {
        set slack [expr {$slack - [dict get $shifts $scene]}]
        set moved 1
      }
      set path_need [expr {($::env(HOLD_MARGIN) - $slack) / [dict get $units $scene]}]
      set guarded [expr {max($guarded, $path_need + $::env(HOLD_BALANCE_GUARD) / [dict get $units $scene])}]
      if {$path_need > $need} {
        set need $path_need
        set class [list $launch $capture [crossing_kind $endpoint]]
        set start [expr {$launch eq "port" ? "port $path_start" : $endpoint}]
      }
    }
    if {!$moved} {
      continue
    }
    set functional [expr {max(0.0, [functional_need $endpoint $units])}]
    set counted 0
    if {$need > 0} {
      set delays [expr {$delays + max(0.0, $need - $functional)}]
      if {$functional == 0.0} {
        incr short
        set counted 1
      }
    } elseif {$guarded > 0 && $functional == 0.0 && ![dict exists $::class_budget $class]} {
      set counted 1
    }
    if {!$counted} {
      continue
    }
    if {$step > 0} {
      set key [list $class $start]
      if {![dict exists $cell_needs $key] || [dict get $cell_needs $key] < $need} {
        dict set cell_needs $key $need
      }
    } else {
      dict incr ::shortfall_classes $class
    }
  }
  dict for {key need} $cell_needs {
    dict incr ::shortfall_classes [lindex $key 0] [expr {max(1, int(ceil($need / $step)))}]
  }
  return [expr {$short + $delays / 1000.0}]
}

# The hold buffer targets hold each class of launch and capture domain and
# endpoint kind to its count in the reference table, so the least total is
# not enough. A mix that leaves one class above its share of the reference
# loses to any that keeps every class within it. The share leaves room for
# the repair after global routing and for the difference between this
# estimate and the repair. The PIPE inputs are held to their own limit, a
# quarter for each lane.
set class_budget [dict create]
set channel [open $::env(HOLD_REFERENCE)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string match launch,* $line]} {
    continue
  }
  lassign [split $line ,] launch capture kind buffers
  if {$launch eq "input port"} {
    set launch port
  }
  if {$capture eq "rx_clk0-3"} {
    foreach lane {0 1 2 3} {
      dict set class_budget [list $launch rx_clk$lane $kind] [expr {$::env(HOLD_PIPE_LIMIT) / 4}]
    }
  } else {
    dict set class_budget [list $launch $capture $kind] $buffers
  }
}
close $channel

proc budget_excess {} {
  set excess 0.0
  dict for {class buffers} $::shortfall_classes {
    set budget [expr {[dict exists $::class_budget $class] ? [dict get $::class_budget $class] : 0}]
    set excess [expr {$excess + max(0.0, $buffers - $::env(HOLD_BUDGET_SHARE) / 100.0 * $budget)}]
  }
  return $excess
}

proc class_text {} {
  set text {}
  foreach class [lsort [dict keys $::shortfall_classes]] {
    lappend text [format "%s>%s %s %d" {*}$class [dict get $::shortfall_classes $class]]
  }
  return [join $text ", "]
}

proc add_balance_buffer {cell} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $::entry_pins -location $::entry_location \
    -buffer_name test_clock_balance]
  return [get_full_name $buffer]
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

# The test clock buffers differ in threshold, so their delays scale
# differently between the corners. Each one's delay at the entry is
# measured, and the mix of the two that keeps every class within its
# budget and leaves the fewest endpoints short is put in. The regular one
# is the unit of a need when ties are broken. Buffers sit at the entry, so
# the long wire from the port keeps its strong driver.
lassign $::env(TEST_CLOCK_BUFFERS) first_cell second_cell
set balance_buffers {}
foreach domain {pclk rx_clk0 rx_clk1 rx_clk2 rx_clk3 core_clk} {
  set pins [lmap leaf [dict get $leaves $domain] {get_pins "[lindex $leaf 3]/CLK"}]
  set entry_pins [lmap iterm [dict get $entries $domain] {pin_of $iterm}]
  set entry_location [microns {*}[pin_center [lindex [dict get $entries $domain] 0]]]

  # A chain of buffers delays less than its buffers one by one, so the
  # choice is made again from the new arrival until it adds nothing
  set domain_buffers {}
  for {set round 0} {$round < 3} {incr round} {
    lassign [arrivals $pins] slow fast
    set steps [dict create]
    foreach cell [list $first_cell $second_cell] {
      set buffer [add_balance_buffer $cell]
      lassign [arrivals $pins] step_slow step_fast
      remove_buffers [get_cells $buffer]
      dict set steps $cell [list [expr {$step_slow - $slow}] [expr {$step_fast - $fast}]]
    }
    lassign [dict get $steps $first_cell] first_slow first_fast
    lassign [dict get $steps $second_cell] second_slow second_fast
    set units [dict create shift_slow $second_slow shift_fast $second_fast slow $second_slow fast $second_fast]

    set paths [crossing_paths]
    set before [shortfall $paths $domain {shift_slow 0.0 shift_fast 0.0} $units]
    set before_excess [budget_excess]
    set before_classes [class_text]
    set best [list 0 0 $before $before_excess $before_classes]
    for {set first 0} {$first <= 30} {incr first} {
      for {set second 0} {$first + $second <= 30} {incr second} {
        set shifts [dict create shift_slow [expr {$first * $first_slow + $second * $second_slow}] \
          shift_fast [expr {$first * $first_fast + $second * $second_fast}]]
        if {[tcl::mathfunc::max {*}[dict values $shifts]] > $balance_window} {
          continue
        }
        set left [shortfall $paths $domain $shifts $units]
        set excess [budget_excess]
        lassign $best - - best_left best_excess
        if {$excess < $best_excess - 0.5 || ($excess < $best_excess + 0.5 && $left < $best_left - 0.5)} {
          set best [list $first $second $left $excess [class_text]]
        }
      }
    }
    lassign $best first second left excess classes
    for {set count 0} {$count < $second} {incr count} {
      lappend balance_buffers [add_balance_buffer $second_cell]
      lappend domain_buffers [list [lindex $balance_buffers end] $second_cell]
    }
    for {set count 0} {$count < $first} {incr count} {
      lappend balance_buffers [add_balance_buffer $first_cell]
      lappend domain_buffers [list [lindex $balance_buffers end] $first_cell]
    }
    puts [format "cts: %-8s %2d + %2d balance buffers from %6.1f ps slow, %6.1f ps fast,\
      %.0f to %.0f of %d crossing endpoints short" $domain $first $second $slow $fast \
      $before $left [dict size $paths]]
    puts [format "cts: %-8s %.0f to %.0f endpoints over the class budgets, short by class: %s" $domain \
      $before_excess $excess $classes]
    if {$first + $second == 0} {
      break
    }
  }

  # A round can only add delay, and the chain it adds may delay more than
  # its estimate. With BALANCE_BACKOFF, while the domain leaves a class over
  # its budget on the buffers as placed, its last buffer is taken out, and
  # kept out only if that brings the classes over their budgets down.
  if {$::env(BALANCE_BACKOFF)} {
    shortfall [crossing_paths] $domain {shift_slow 0.0 shift_fast 0.0} $units
    set excess [budget_excess]
    while {$excess > 0.5 && [llength $domain_buffers] > 0} {
      lassign [lindex $domain_buffers end] buffer cell
      remove_buffers [get_cells $buffer]
      shortfall [crossing_paths] $domain {shift_slow 0.0 shift_fast 0.0} $units
      set trial [budget_excess]
      if {$trial < $excess - 0.5} {
        set domain_buffers [lrange $domain_buffers 0 end-1]
        set balance_buffers [lsearch -all -inline -not -exact $balance_buffers $buffer]
        puts [format "cts: %-8s one balance buffer taken back, %.0f to %.0f over the class budgets: %s" \
          $domain $excess $trial [class_text]]
        set excess $trial
      } else {
        set restored [add_balance_buffer $cell]
        set balance_buffers [lreplace $balance_buffers [lsearch -exact $balance_buffers $buffer] \
          [lsearch -exact $balance_buffers $buffer] $restored]
        lset domain_buffers end [list $restored $cell]
        puts [format "cts: %-8s balance buffer kept, %.0f over the class budgets without it" $domain $trial]
        break
      }
    }
  }
}
if {[llength $balance_buffers]} {
  set_dont_touch [get_cells $balance_buffers]
}
puts "cts: [llength $balance_buffers] test clock balance buffers"
foreach domain [dict keys $leaves] {
  puts [format "cts: %-8s shift arrival %6.1f ps slow, %6.1f ps fast" $domain \
    {*}[arrivals [lmap leaf [dict get $leaves $domain] {get_pins "[lindex $leaf 3]/CLK"}]]]
}

# The balance moves the mean arrival that shift-mode port delays count from,
# as the route stage will read them
reload_shift_mode
report_scenes cts

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

if {!$::env(BALANCE_AFTER_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
insert_lane_delay_cells
repair_hold
join_lane_regions cts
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
