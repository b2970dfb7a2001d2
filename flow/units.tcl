# ==============================================================================
# units.tcl
# Registers of each unit by instance prefix
# ==============================================================================

# Units are named as in SPARE_UNITS, a lane unit once for each lane
proc unit_prefixes {} {
  set prefixes {}
  foreach entry $::env(SPARE_UNITS) {
    set split [string first : $entry]
    set unit [string range $entry 0 [expr {$split - 1}]]
    set prefix [string range $entry [expr {$split + 1}] end]
    if {[string first LANE $prefix] >= 0} {
      foreach lane {0 1 2 3} {
        lappend prefixes $unit$lane [string map [list LANE $lane] $prefix]
      }
    } else {
      lappend prefixes $unit $prefix
    }
  }
  return $prefixes
}

# Registers are sequential standard cells other than clock gates
proc unit_registers {block} {
  set prefixes [unit_prefixes]
  set registers [dict create]
  foreach {unit prefix} $prefixes {
    dict set registers $unit {}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {unit prefix} $prefixes {
      if {[string first $prefix $name] == 0} {
        dict lappend registers $unit $inst
        break
      }
    }
  }
  return $registers
}

proc inst_centre_um {inst} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
