# ==============================================================================
# report_scan.tcl
# Scan chain lengths, domains and balance on the final netlist
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report_setup.tcl
source $::env(FLOW_DIR)/clock_domains.tcl

read_verilog $results/6_final.v
link_design $::env(DESIGN_TOP)
apply_case

set block [ord::get_db_block]
set roots [find_clock_roots $block]

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Each link runs from a flop's QN through buffers, inverters and hold cells
# to exactly one SI pin, and the last one reaches the chain's scan output
proc next_link {net chain} {
  set found {}
  set ended 0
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
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $ended $found]
}

set chained [dict create]
set chain_count [expr {$::env(CORE_CHAINS) + 5}]
set core_sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected [expr {$chain < $::env(CORE_CHAINS) ? "core_clk" : [lindex {rx_clk0 rx_clk1 rx_clk2 rx_clk3 pclk} [expr {$chain - $::env(CORE_CHAINS)}]]}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set faults {}
  set size 0
  set domains [dict create]
  set ended 0
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  while {$net ne "NULL" && !$ended} {
    lassign [next_link $net $chain] ended found
    if {[llength $found] > 1} {
      lappend faults "branches to [llength $found] flops"
    }
    if {$ended || [llength $found] == 0} {
      break
    }
    set inst [lindex $found 0]
    if {[dict exists $chained $inst]} {
      lappend faults "[$inst getName] in two chains"
      break
    }
    dict set chained $inst $chain
    incr size
    dict set domains [domain_of $roots [[$inst findITerm CLK] getNet]] 1
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    lappend faults "does not reach scan_out\[$chain\]"
  }
  if {[dict keys $domains] ne [list $expected]} {
    lappend faults "domains [dict keys $domains], expected $expected"
  }
  result "chain $chain" [expr {[llength $faults] == 0 && $size > 0}] "$size flops in $expected[expr {[llength $faults] ? ", [join $faults {, }]" : ""}]"
  if {$chain < $::env(CORE_CHAINS)} {
    lappend core_sizes $size
  }
}

# ------------------------------------------------------------------------------
# Balance and coverage
# ------------------------------------------------------------------------------

set shortest [tcl::mathfunc::min {*}$core_sizes]
set longest [tcl::mathfunc::max {*}$core_sizes]
result chain_balance [expr {$shortest > 0 && $longest <= $shortest * (1.0 + $::env(CHAIN_BALANCE) / 100.0)}] \
  "core chains hold $shortest to $longest flops, limit $::env(CHAIN_BALANCE)%"

# Spare flops have no scan pins and stay outside the chains by design, so
# they are counted apart
set outside {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
    lappend outside [$inst getName]
  }
  if {[string first $::env(SPARE_PREFIX) [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
    incr spare_flops
  }
}
result chain_coverage [expr {[llength $outside] == 0}] \
  "[dict size $chained] flops in chains, [llength $outside] scan flops outside [lrange $outside 0 2],\
  $spare_flops spare flops outside by design"

verdict [file rootname [file tail [info script]]]
