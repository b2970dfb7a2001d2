# ==============================================================================
# check_views.tcl
# Hand-off views against the final layout
# ==============================================================================

set results $::env(RESULTS_DIR)
set top     $::env(DESIGN_TOP)
set views   $results/views

set view_files [dict create \
  lef     $views/$top.lef \
  netlist $views/$top.v \
  gds     $views/$top.gds \
  spef    $views/$top.spef \
  slow    $views/${top}_slow.lib \
  typical $views/${top}_typical.lib \
  fast    $views/${top}_fast.lib \
  func    $views/${top}_func.sdc \
  shift   $views/${top}_shift.sdc]
set layout_files [dict create \
  def     $results/6_final.def \
  netlist $results/6_final.v \
  gds     $results/6_final.gds \
  spef    $results/6_final.spef]

set mode_clocks {
  func  {core_clk pclk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
  shift {pclk}
}

# Registered ports of the functional mode, by clock
set registered {
  core_clk output {pipe_tx_data* cap_* trigger_out}
  core_clk input  {trigger_in}
  pclk     output {apb_prdata* apb_pready apb_pslverr}
  pclk     input  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
  rx_clk0  input  {pipe_rx_data0* pipe_rx_valid0}
  rx_clk1  input  {pipe_rx_data1* pipe_rx_valid1}
  rx_clk2  input  {pipe_rx_data2* pipe_rx_valid2}
  rx_clk3  input  {pipe_rx_data3* pipe_rx_valid3}
}

# A test case may point the check at damaged copies here
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set passed 0
set failed 0
proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc first_few {items} {
  if {[llength $items] > 4} {
    return "[lrange $items 0 3] and [expr {[llength $items] - 4}] more"
  }
  return $items
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Runs a section, so that a missing file or a parse error fails it alone
proc section {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "did not run: [lindex [split $message \n] 0]"
  }
}

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

dict for {key path} $view_files {
  set ok [expr {[file isfile $path] && [file size $path] > 0}]
  result file_$key $ok $path
}

# GDS, netlist and parasitics are plain copies of the final layout's
foreach key {gds netlist spef} {
  section copy_$key {
    set view [dict get $view_files $key]
    set layout [dict get $layout_files $key]
    result copy_$key [expr {[file size $view] == [file size $layout]}] \
      "[file size $view] bytes, [file tail $layout] [file size $layout]"
  }
}

section gds_header {
  set channel [open [dict get $view_files gds] rb]
  binary scan [read $channel 4] H8 header
  close $channel
  result gds_header [expr {$header eq "00060002"}] "first record $header"
}

section spef_design {
  set channel [open [dict get $view_files spef]]
  set design ""
  while {[gets $channel line] >= 0 && $design eq ""} {
    regexp {^\*DESIGN\s+"([^"]+)"} $line -> design
  }
  close $channel
  result spef_design [expr {$design eq $top}] "design \"$design\""
}

# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------

proc bus_names {name range} {
  if {$range eq ""} {
    return [list $name]
  }
  regexp {\[(-?\d+):(-?\d+)\]} $range -> left right
  set names {}
  set step [expr {$left <= $right ? 1 : -1}]
  for {set bit $left} {$bit != $right + $step} {incr bit $step} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set ports [dict create]
section netlist_ports {
  set channel [open [dict get $view_files netlist]]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp "^module $top\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([^;\s]+)\s*;} $line -> kind range name]} {
      foreach bit [bus_names $name $range] {
        dict set ports $bit [string toupper $kind]
      }
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $channel
  result netlist_ports [expr {[dict size $ports] > 0}] "[dict size $ports] ports of $top"
}

# Clock and direction of each registered port
set port_clocks [dict create]
foreach {clock direction patterns} $registered {
  dict for {port port_direction} $ports {
    foreach pattern $patterns {
      if {[string match $pattern $port] && $port_direction eq [string toupper $direction]} {
        dict set port_clocks $port [list $clock $port_direction]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Layout outline and pins
# ------------------------------------------------------------------------------

# Pin shapes are compared as {layer x0 y0 x1 y1} in nanometres from the
# die's lower left corner
proc oriented {orient x y} {
  switch $orient {
    N  { return [list $x $y] }
    S  { return [list [expr {-$x}] [expr {-$y}]] }
    W  { return [list [expr {-$y}] $x] }
    E  { return [list $y [expr {-$x}]] }
    FN { return [list [expr {-$x}] $y] }
    FS { return [list $x [expr {-$y}]] }
    FW { return [list $y $x] }
    FE { return [list [expr {-$y}] [expr {-$x}]] }
  }
  error "orientation $orient"
}

proc inside {outline px py} {
  set count 0
  set points [concat $outline [lrange $outline 0 1]]
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {($y0 > $py) != ($y1 > $py) && $px < $x0 + ($py - $y0) * ($x1 - $x0) / double($y1 - $y0)} {
      incr count
    }
  }
  return [expr {$count % 2}]
}

set die {}
set outline {}
set def_pins [dict create]
section def_pins {
  set channel [open [dict get $layout_files def]]
  set scale 1.0
  set in_pins 0
  set pin ""
  set port_shapes {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set scale [expr {1000.0 / $units}]
    } elseif {[regexp {^DIEAREA (.*);} $line -> points]} {
      set xs {}
      set ys {}
      foreach {x y} [regexp -all -inline {\-?\d+} $points] {
        lappend xs [expr {round($x * $scale)}]
        lappend ys [expr {round($y * $scale)}]
        lappend outline [expr {round($x * $scale)}] [expr {round($y * $scale)}]
      }
      set die [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    } elseif {[regexp {^PINS \d+} $line]} {
      set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET .*\+ DIRECTION (\S+)} $line -> pin direction]} {
      dict set def_pins $pin direction $direction
      dict set def_pins $pin shapes {}
      set port_shapes {}
    } elseif {$in_pins && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      lappend port_shapes [list $layer $x0 $y0 $x1 $y1]
    } elseif {$in_pins && [regexp {\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status px py orient]} {
      lassign $die left bottom
      foreach shape $port_shapes {
        lassign $shape layer x0 y0 x1 y1
        lassign [oriented $orient $x0 $y0] ax ay
        lassign [oriented $orient $x1 $y1] bx by
        set box [list $layer]
        foreach value [list [expr {min($ax, $bx) + $px}] [expr {min($ay, $by) + $py}] \
                            [expr {max($ax, $bx) + $px}] [expr {max($ay, $by) + $py}]] \
                origin [list $left $bottom $left $bottom] {
          lappend box [expr {round($value * $scale) - $origin}]
        }
        dict set def_pins $pin shapes [concat [dict get $def_pins $pin shapes] [list $box]]
      }
      set port_shapes {}
    }
  }
  close $channel
  result def_pins [expr {[llength $die] == 4 && [dict size $def_pins] > 0}] \
    "[dict size $def_pins] pins, die box $die nm"
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

set master NULL
section lef_read {
  read_lef $::env(TECH_LEF)
  read_lef [dict get $view_files lef]
  set master [[ord::get_db] findMaster $top]
  result lef_read [expr {$master ne "NULL"}] "macro $top"
}

if {$master ne "NULL"} {
  set lef_scale [expr {1000.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]

  section lef_size {
    lassign $die left bottom right upper
    set width [expr {round([$master getWidth] * $lef_scale)}]
    set height [expr {round([$master getHeight] * $lef_scale)}]
    result lef_size [expr {$width == $right - $left && $height == $upper - $bottom}] \
      "$width x $height nm, die box [expr {$right - $left}] x [expr {$upper - $bottom}] nm"
  }

  set lef_pins [dict create]
  section lef_pin_list {
    foreach mterm [$master getMTerms] {
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set shape [list [[$box getTechLayer] getName]]
          foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            lappend shape [expr {round($value * $lef_scale)}]
          }
          lappend shapes $shape
        }
      }
      dict set lef_pins [$mterm getName] [dict create direction [$mterm getIoType] \
        use [$mterm getSigType] shapes [lsort $shapes]]
    }
  }

  section lef_ports {
    set missing {}
    set turned {}
    dict for {port direction} $ports {
      if {![dict exists $lef_pins $port]} {
        lappend missing $port
      } elseif {[dict get $lef_pins $port direction] ne $direction} {
        lappend turned $port
      }
    }
    set extra {}
    dict for {pin data} $lef_pins {
      if {[dict get $data use] ni {POWER GROUND} && ![dict exists $ports $pin]} {
        lappend extra $pin
      }
    }
    result lef_ports [expr {[llength $missing] + [llength $turned] + [llength $extra] == 0}] \
      "[dict size $lef_pins] pins, missing [first_few $missing], direction differs [first_few $turned],\
 not in the netlist [first_few $extra]"
  }

  section lef_pin_shapes {
    set moved {}
    set missing {}
    dict for {pin data} $def_pins {
      if {![dict exists $lef_pins $pin]} {
        lappend missing $pin
      } elseif {[lsort [dict get $data shapes]] ne [dict get $lef_pins $pin shapes]} {
        lappend moved $pin
      }
    }
    set extra {}
    foreach pin [dict keys $lef_pins] {
      if {![dict exists $def_pins $pin]} {
        lappend extra $pin
      }
    }
    result lef_pin_shapes [expr {[llength $moved] + [llength $missing] + [llength $extra] == 0}] \
      "[dict size $def_pins] layout pins, shape or layer differs [first_few $moved],\
 missing [first_few $missing], not in the layout [first_few $extra]"
  }

  # An obstruction over the notch would keep the top out of it
  section lef_notch {
    lassign $die left bottom
    set xs [lsort -integer -unique [lmap {x y} $outline {set x}]]
    set ys [lsort -integer -unique [lmap {x y} $outline {set y}]]
    set notches {}
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
      foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        if {![inside $outline [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]} {
          lappend notches [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 - $left}] [expr {$y1 - $bottom}]]
        }
      }
    }
    set layers {}
    foreach box [$master getObstructions] {
      set x0 [expr {round([$box xMin] * $lef_scale)}]
      set y0 [expr {round([$box yMin] * $lef_scale)}]
      set x1 [expr {round([$box xMax] * $lef_scale)}]
      set y1 [expr {round([$box yMax] * $lef_scale)}]
      foreach notch $notches {
        lassign $notch nx0 ny0 nx1 ny1
        if {$x0 < $nx1 && $x1 > $nx0 && $y0 < $ny1 && $y1 > $ny0} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    result lef_notch [expr {[llength $notches] > 0 && [llength $layers] == 0}] \
      "[llength $notches] notch boxes $notches nm, obstructed on [llength $layers] layers [first_few $layers]"
  }
}

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# Reads the cell's pins and arcs from the Liberty text. Each arc is
# {related_pin timing_type early delay}, where delay is the largest first
# table entry (no clock slew, lightest load) of its cell_rise and cell_fall.
proc read_model {path cell_name} {
  set channel [open $path]
  set stack {}
  set pins [dict create]
  set bus_direction ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> kind name]} {
      lappend stack [list $kind $name]
      switch $kind {
        cell {
          set in_cell [expr {$name eq $cell_name}]
        }
        bus {
          set bus_direction ""
        }
        pin {
          set pin $name
          dict set pins $pin [dict create direction $bus_direction clock false arcs {}]
        }
        timing {
          set arc [dict create related "" type "" early 0 delay ""]
        }
      }
      continue
    }
    if {$line eq "\}"} {
      lassign [lindex $stack end] kind name
      set stack [lrange $stack 0 end-1]
      if {$kind eq "timing" && [info exists pin] && [dict exists $pins $pin]} {
        dict with pins $pin {
          lappend arcs [list [dict get $arc related] [dict get $arc type] [dict get $arc early] \
            [dict get $arc delay]]
        }
      }
      if {$kind eq "pin"} {
        unset -nocomplain pin
      }
      continue
    }
    if {![info exists in_cell] || !$in_cell} {
      continue
    }
    set group [lindex $stack end 0]
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> attribute value]} {
      if {$group eq "bus" && $attribute eq "direction"} {
        set bus_direction $value
      } elseif {$group eq "pin" && $attribute in {direction clock}} {
        dict set pins $pin $attribute $value
      } elseif {$group eq "timing"} {
        switch $attribute {
          related_pin { dict set arc related $value }
          timing_type { dict set arc type $value }
          sdf_cond    { dict set arc early 1 }
        }
      }
    } elseif {$group in {cell_rise cell_fall} && [regexp {^values\s*\(\s*"([^,"]+)} $line -> first]} {
      set delay [dict get $arc delay]
      if {$delay eq "" || $first > $delay} {
        dict set arc delay $first
      }
    }
  }
  close $channel
  if {[llength $stack] != 0} {
    error "[file tail $path] ends inside a group"
  }
  return $pins
}

set worst_output [dict create]
foreach corner {slow typical fast} {
  section lib_${corner}_read {
    set path [dict get $view_files $corner]
    read_liberty $path
    set model [read_model $path $top]
    result lib_${corner}_read [expr {[dict size $model] > 0}] "[dict size $model] pins of $top"
  }
  if {![info exists model] || [dict size $model] == 0} {
    unset -nocomplain model
    continue
  }

  section lib_${corner}_ports {
    set missing {}
    set turned {}
    dict for {port direction} $ports {
      if {![dict exists $model $port]} {
        lappend missing $port
      } elseif {[string toupper [dict get $model $port direction]] ne $direction} {
        lappend turned $port
      }
    }
    result lib_${corner}_ports [expr {[dict size $ports] > 0 && [llength $missing] + [llength $turned] == 0}] \
      "[dict size $ports] ports, missing [first_few $missing], direction differs [first_few $turned]"
  }

  section lib_${corner}_clocks {
    set plain {}
    foreach clock [dict get $mode_clocks func] {
      if {![dict exists $model $clock] || [dict get $model $clock clock] ne "true"} {
        lappend plain $clock
      }
    }
    result lib_${corner}_clocks [expr {[llength $plain] == 0}] "clock pins without clock attribute: $plain"
  }

  section lib_${corner}_arcs {
    set wanted 0
    set lacking {}
    dict for {port timing} $port_clocks {
      lassign $timing clock direction
      set types [expr {$direction eq "OUTPUT" ? {rising_edge} : {setup_rising hold_rising}}]
      foreach type $types {
        incr wanted
        set found 0
        if {[dict exists $model $port]} {
          foreach arc [dict get $model $port arcs] {
            if {[lindex $arc 0] eq $clock && [lindex $arc 1] eq $type} {
              set found 1
            }
          }
        }
        if {!$found} {
          lappend lacking "$clock->$port $type"
        }
      }
    }
    result lib_${corner}_arcs [expr {$wanted > 0 && [llength $lacking] == 0}] \
      "[dict size $port_clocks] registered ports, $wanted arcs wanted, missing [first_few $lacking]"
  }

  # Other ports are listed only, for the record
  set untimed {}
  dict for {port direction} $ports {
    if {[dict exists $model $port] && [llength [dict get $model $port arcs]] == 0} {
      lappend untimed [regsub {\[\d+\]$} $port {}]
    }
  }
  puts "NOTE  lib_${corner}_untimed: ports without arcs [lsort -unique $untimed]"

  set worst ""
  dict for {port timing} $port_clocks {
    if {[lindex $timing 1] ne "OUTPUT" || ![dict exists $model $port]} {
      continue
    }
    foreach arc [dict get $model $port arcs] {
      lassign $arc related type early delay
      if {$type eq "rising_edge" && !$early && $delay ne "" && ($worst eq "" || $delay > [lindex $worst 0])} {
        set worst [list $delay $related $port]
      }
    }
  }
  if {$worst ne ""} {
    dict set worst_output $corner $worst
  }
  unset model
}

section lib_corner_order {
  lassign [dict get $worst_output slow] slow_delay slow_clock slow_port
  lassign [dict get $worst_output fast] fast_delay fast_clock fast_port
  set detail "slow $slow_delay ps ($slow_clock->$slow_port), fast $fast_delay ps ($fast_clock->$fast_port)"
  if {[dict exists $worst_output typical]} {
    append detail ", typical [lindex [dict get $worst_output typical] 0] ps"
  }
  result lib_corner_order [expr {$slow_delay > $fast_delay}] "worst registered clock to output, $detail"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

foreach mode {func shift} {
  section sdc_${mode}_clocks {
    set text [read_text [dict get $view_files $mode]]
    set named [lsort [regexp -all -inline -line {^create_clock -name \S+} $text]]
    set named [lmap line $named {lindex $line 2}]
    set wanted [lsort [dict get $mode_clocks $mode]]
    result sdc_${mode}_clocks [expr {$named eq $wanted}] "clocks $named"
  }

  # Budgets that count from a register clock pin show the tree was built
  section sdc_${mode}_budgets {
    set text [read_text [dict get $view_files $mode]]
    set references [llength [regexp -all -inline -line {^set_(input|output)_delay .*-reference_pin} $text]]
    result sdc_${mode}_budgets [expr {$references > 0}] "$references port delays with a reference pin"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "$passed passed, $failed failed"
if {$failed > 0} {
  puts "VIEWS FAIL"
  exit 1
}
puts "VIEWS PASS"
