# ==============================================================================
# report_spares.tcl
# Spare groups, reach and isolation on the final layout
# ==============================================================================

set ::corner_names {typical}
source $::env(FLOW_DIR)/late_setup.tcl
source $::env(FLOW_DIR)/report_setup.tcl
source $::env(FLOW_DIR)/units.tcl

read_db $results/6_final.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
apply_case

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Every spare is named <prefix><group>_<label>, and a label is a kind with
# an index where the group holds more than one of it
set expected [dict create flop $::env(SPARE_FLOP) tielo $::env(SPARE_TIE_LOW) tiehi $::env(SPARE_TIE_HIGH)]
foreach entry $::env(SPARE_GATES) {
  lassign [split $entry :] kind master count
  for {set index 1} {$index <= $count} {incr index} {
    dict set expected [expr {$count > 1 ? "${kind}_$index" : $kind}] $master
  }
}
set labels [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $expected]]

set groups [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first $prefix $name] != 0} {
    continue
  }
  set found ""
  foreach label $labels {
    if {[string match "*_$label" $name] && [string length $name] > [string length "$prefix$label"] + 1} {
      set found $label
      break
    }
  }
  if {$found eq ""} {
    lappend unnamed $name
    continue
  }
  set group [string range $name [string length $prefix] end-[expr {[string length $found] + 1}]]
  dict set groups $group $found $inst
}
result spare_names [expr {[llength $unnamed] == 0 && [dict size $groups] > 0}] \
  "[dict size $groups] groups, [llength $unnamed] spares of no known kind [lrange $unnamed 0 2]"

# A group is complete when it holds every label with its cell, fixed
set complete [dict create]
set incomplete {}
dict for {group cells} $groups {
  set faults {}
  dict for {label master} $expected {
    if {![dict exists $cells $label]} {
      lappend faults "no $label"
      continue
    }
    set inst [dict get $cells $label]
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$label is [[$inst getMaster] getName]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$label is [$inst getPlacementStatus]"
    }
  }
  if {[llength $faults]} {
    lappend incomplete "$group: [join $faults {, }]"
    continue
  }
  set xs {}
  set ys {}
  dict for {label inst} $cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  dict set complete $group [list [um [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]] \
    [um [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]]
}
result groups_complete [expr {[llength $incomplete] == 0}] \
  "[dict size $complete] of [dict size $groups] groups complete [lrange $incomplete 0 2]"

# ------------------------------------------------------------------------------
# Isolation
# ------------------------------------------------------------------------------

# Every input is driven by a tie cell of the spare's own group, the flop's
# clock, data and reset low and its set high. Outputs other than the ties'
# are open, and a tie drives only its own group.
proc tie_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
  return [expr {[llength $drivers] == 1 && [llength [$net getBTerms]] == 0 ? [lindex $drivers 0] : ""}]
}

set untied {}
set connected {}
set scanned {}
set clocked {}
set spare_count 0
dict for {group cells} $groups {
  dict for {label inst} $cells {
    incr spare_count
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[[$other getMTerm] getName] in {SI SE}} {
            lappend scanned "$name/$pin"
          }
        }
        foreach bterm [$net getBTerms] {
          if {[string match scan_* [$bterm getName]]} {
            lappend scanned "$name/$pin"
          }
        }
        if {[llength [get_property [get_pins $name/$pin] clocks]]} {
          lappend clocked "$name/$pin"
        }
      }
      if {[$iterm isInputSignal]} {
        set tie [expr {$label eq "flop" && $pin eq "SETN" ? "tiehi" : "tielo"}]
        set want "$prefix${group}_$tie"
        if {$net eq "NULL" || [tie_driver $net] ne $want} {
          lappend untied "$name/$pin"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set foreign [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          if {$other ne $iterm && ($label ni {tielo tiehi} || [string first "$prefix${group}_" [[$other getInst] getName]] != 0)} {
            incr foreign
          }
        }
        if {$foreign} {
          lappend connected "$name/$pin"
        }
      }
    }
  }
}
result spare_inputs_tied [expr {$spare_count > 0 && [llength $untied] == 0}] \
  "[llength $untied] spare inputs not tied within their group [lrange $untied 0 2]"
result spare_outputs_open [expr {$spare_count > 0 && [llength $connected] == 0}] \
  "[llength $connected] spare outputs connected [lrange $connected 0 2]"
result spare_scan [expr {$spare_count > 0 && [llength $scanned] == 0}] \
  "[llength $scanned] spare pins on scan nets [lrange $scanned 0 2]"
result spare_clocks [expr {$spare_count > 0 && [llength $clocked] == 0}] \
  "[llength $clocked] spare pins reached by a clock [lrange $clocked 0 2]"

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# Every register of a unit lies within the reach of some complete group,
# from the register's centre to the centre of the group's box, along x and
# y together
set reach $::env(SPARE_REACH)
dict for {unit insts} [unit_registers $block] {
  set farthest 0.0
  set where "no registers"
  foreach inst $insts {
    lassign [inst_centre_um $inst] x y
    set nearest 1e9
    dict for {group centre} $complete {
      lassign $centre gx gy
      set nearest [expr {min($nearest, abs($x - $gx) + abs($y - $gy))}]
    }
    if {$nearest >= $farthest} {
      set farthest $nearest
      set where [format "%s at (%.1f, %.1f)" [$inst getName] $x $y]
    }
  }
  result "reach $unit" [expr {[llength $insts] > 0 && $farthest <= $reach}] \
    [format "%d registers, farthest %.1f um from a complete group, limit %s um, %s" [llength $insts] \
      [expr {min($farthest, 999.9)}] $reach $where]
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Leakage is the power report's at the typical corner, cell by cell
set names {}
dict for {group cells} $groups {
  dict for {label inst} $cells {
    lappend names [$inst getName]
  }
}
set leakage 0.0
set read 0
if {[llength $names]} {
  with_output_to_variable text {report_power -instances [get_cells $names] -digits 6}
  foreach line [split $text "\n"] {
    if {[llength $line] == 5 && [lindex $line 4] in $names && [string is double -strict [lindex $line 2]]} {
      set leakage [expr {$leakage + [lindex $line 2]}]
      incr read
    }
  }
}
result spare_leakage [expr {$read > 0 && $read == [llength $names]}] \
  [format "%.3f uW at the typical corner, read for %d of %d spares" [expr {$leakage * 1e6}] $read [llength $names]]

set area 0.0
set kinds [dict create]
foreach name $names {
  set master [[$block findInst $name] getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr kinds [$master getName]
}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr placed
  }
}
puts [format "NOTE  spares: %d groups, %d cells, %.1f um2, %.3f uW leakage at TT" [dict size $groups] \
  [llength $names] $area [expr {$leakage * 1e6}]]
puts [format "NOTE  spares: %d placed cells, %d without the spares" $placed [expr {$placed - [llength $names]}]]

# Groups, positions and kinds go to a table of their own
set table [open [report_file spare_groups.rpt] w]
puts $table [format "%-12s %8s %8s %6s  %s" group x_um y_um cells state]
foreach group [lsort -dictionary [dict keys $groups]] {
  set state [expr {[dict exists $complete $group] ? "complete" : "incomplete"}]
  lassign [expr {[dict exists $complete $group] ? [dict get $complete $group] : {0 0}}] x y
  puts $table [format "%-12s %8.1f %8.1f %6d  %s" $group $x $y [dict size [dict get $groups $group]] $state]
}
puts $table ""
puts $table [format "%-28s %6s" cell count]
foreach master [lsort [dict keys $kinds]] {
  puts $table [format "%-28s %6d" $master [dict get $kinds $master]]
}
puts $table [format "%-28s %6d" total [llength $names]]
close $table

verdict [file rootname [file tail [info script]]]
