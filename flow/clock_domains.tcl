# ==============================================================================
# clock_domains.tcl
# Clock domain of each register by its root
# ==============================================================================

# The root net of each domain is the output of the test-clock mux that the
# clock port feeds, or the pclk port net itself. The tree builder may put
# buffers between a far port and its mux, and these are passed.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc find_clock_roots {block} {
  set roots [dict create]
  dict set roots [[$block findBTerm pclk] getNet] pclk
  foreach port {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    set nets [list [[$block findBTerm $port] getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
              lappend next [$output getNet]
            } else {
              dict set roots [$output getNet] $port
            }
          }
        }
      }
      set nets $next
    }
  }
  return $roots
}

# Clock gates and buffers are followed back to a root
proc domain_of {roots net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $roots $net]} {
      return [dict get $roots $net]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set clock_input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set clock_input $iterm
      }
    }
    if {$clock_input eq "" || [$clock_input getNet] eq "NULL"} {
      return ""
    }
    set net [$clock_input getNet]
  }
  return ""
}
