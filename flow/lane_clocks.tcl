# ==============================================================================
# lane_clocks.tcl
# Capture registers and clock muxes of the lanes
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
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "no output on the test-clock mux of rx_clk$lane"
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

