# ==============================================================================
# lle_port_queries.sdc
# Object queries that fail when they match nothing
# ==============================================================================

proc required {kind objects patterns} {
  if {[llength $objects] == 0} {
    error "constraints: no $kind matches $patterns"
  }
  return $objects
}

proc required_ports {patterns} {
  return [required port [get_ports $patterns] $patterns]
}

proc required_pins {patterns} {
  return [required pin [get_pins $patterns] $patterns]
}

proc required_cells {patterns} {
  return [required cell [get_cells $patterns] $patterns]
}

proc bus_bits {name first last} {
  set bits {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

# Every first stage of a synchronizer must carry one of the crossing bounds
proc require_all_synchronizers {bounded} {
  set stages [get_cells -filter {ref_name =~ DFFHQN*} *.u_stage0]
  if {[llength $stages] != [llength $bounded]} {
    error "constraints: [llength $bounded] of [llength $stages] synchronizer first stages are bounded"
  }
}
