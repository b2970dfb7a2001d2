# ==============================================================================
# check_views.tcl
# Hand-off views against the final layout
# ==============================================================================

set results $::env(RESULTS_DIR)
set top     $::env(DESIGN_TOP)
set views   $results/views

set view_files [dict create \
  lef          $views/$top.lef \
  netlist      $views/$top.v \
  gds          $views/$top.gds \
  spef         $views/$top.spef \
  pin_order    $views/${top}_pin_order.csv \
  func_slow    $views/${top}_func_slow.lib \
  func_typical $views/${top}_func_typical.lib \
  func_fast    $views/${top}_func_fast.lib \
  shift_slow   $views/${top}_shift_slow.lib \
  shift_fast   $views/${top}_shift_fast.lib \
  func         $views/${top}_func.sdc \
  shift        $views/${top}_shift.sdc]
set layout_files [dict create \
  def     $results/6_final.def \
  netlist $results/6_final.v \
  gds     $results/6_final.gds \
  spef    $results/6_final.spef]

# Timing models by mode, slowest corner first
set mode_models {
  func  {func_slow func_typical func_fast}
  shift {shift_slow shift_fast}
}

set mode_clocks {
  func  {core_clk pclk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
  shift {pclk}
}

# Registered ports of each mode, by clock. In shift mode pclk reaches every
# root, and the scan ports are the ones the top times through the block.
set registered {
  func {
    core_clk output {pipe_tx_data* cap_* trigger_out}
    core_clk input  {trigger_in}
    pclk     output {apb_prdata* apb_pready apb_pslverr}
    pclk     input  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
    rx_clk0  input  {pipe_rx_data0* pipe_rx_valid0}
    rx_clk1  input  {pipe_rx_data1* pipe_rx_valid1}
    rx_clk2  input  {pipe_rx_data2* pipe_rx_valid2}
    rx_clk3  input  {pipe_rx_data3* pipe_rx_valid3}
  }
  shift {
    pclk     output {scan_out*}
    pclk     input  {scan_in*}
  }
}

set pin_order_header {pin edge layer x_um y_um lane order}
set lane_pin {^(pipe_rx_data|pipe_rx_valid|rx_clk|rx_rst_n|pipe_tx_data)(\d+)(\[\d+\])?$}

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

# GDS and netlist are plain copies of the final layout's
foreach key {gds netlist} {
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

# The extraction rules hold one model, so one SPEF serves every corner and
# says so in its header
section spef_header {
  set channel [open [dict get $view_files spef]]
  set design ""
  set note ""
  while {[gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    regexp {^\*DESIGN\s+"([^"]+)"} $line -> design
    regexp {^//\s*(.*extraction corner.*)$} $line -> note
  }
  close $channel
  result spef_header [expr {$design eq $top && $note ne ""}] "design \"$design\", note \"$note\""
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

# Clock and direction of each registered port, by mode
set port_clocks [dict create func {} shift {}]
dict for {mode table} $registered {
  foreach {clock direction patterns} $table {
    dict for {port port_direction} $ports {
      foreach pattern $patterns {
        if {[string match $pattern $port] && $port_direction eq [string toupper $direction]} {
          dict set port_clocks $mode $port [list $clock $port_direction]
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Parasitics against the netlist
# ------------------------------------------------------------------------------

# Net names lose the escapes of either format. A net is expected in the
# SPEF when it joins two or more pins, a port counted as one.
proc plain_name {name} {
  return [string map {\\ {}} [string trim $name]]
}

set net_pins [dict create]
section netlist_nets {
  set text [read_text [dict get $view_files netlist]]
  foreach {match kind range name} [regexp -all -inline -line {^[ \t]*(wire|input|output|inout)[ \t]*(\[[^\]]+\])?[ \t]*(\\\S+|[^;\s]+)[ \t]*;} $text] {
    foreach bit [bus_names [plain_name $name] $range] {
      dict set net_pins $bit [expr {$kind eq "wire" ? 0 : 1}]
    }
  }
  set connections 0
  foreach {match name} [regexp -all -inline {\.\w+\(\s*(\\\S+\s|[^()\s]+)\s*\)} $text] {
    set name [plain_name $name]
    if {[dict exists $net_pins $name]} {
      dict incr net_pins $name
      incr connections
    }
  }
  unset text
  result netlist_nets [expr {[dict size $net_pins] > 0 && $connections > 0}] \
    "[dict size $net_pins] nets, $connections instance pins on them"
}

section spef_nets {
  set text [read_text [dict get $view_files spef]]
  set first [string first "\n*D_NET " $text]
  if {$first < 0} {
    error "no *D_NET in the SPEF"
  }
  set names [dict create]
  foreach {match index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)$} [string range $text 0 $first]] {
    dict set names "*$index" [plain_name $name]
  }
  set spef_nets [dict create]
  set at $first
  while {$at >= 0} {
    set end [string first "\n" $text [expr {$at + 1}]]
    if {![regexp {^\*D_NET\s+(\S+)} [string range $text [expr {$at + 1}] $end] -> key]} {
      error "unread line at character $at"
    }
    dict set spef_nets [expr {[dict exists $names $key] ? [dict get $names $key] : [plain_name $key]}] 1
    set at [string first "\n*D_NET " $text $end]
  }
  unset text
  set unknown {}
  dict for {net count} $spef_nets {
    if {![dict exists $net_pins $net]} {
      lappend unknown $net
    }
  }
  set missing {}
  set wanted 0
  dict for {net count} $net_pins {
    if {$count >= 2} {
      incr wanted
      if {![dict exists $spef_nets $net]} {
        lappend missing $net
      }
    }
  }
  result spef_nets [expr {$wanted > 0 && [llength $unknown] + [llength $missing] == 0}] \
    "[dict size $spef_nets] nets, $wanted netlist nets of two or more pins, missing [first_few $missing],\
 not in the netlist [first_few $unknown]"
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
    } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET .*\+ DIRECTION (\S+)(?:.*\+ USE (\S+))?} $line -> pin direction use]} {
      dict set def_pins $pin direction $direction
      dict set def_pins $pin use [expr {$use eq "" ? "SIGNAL" : $use}]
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

# The outline relative to the die's lower left corner
set shape_outline {}
if {[llength $die] == 4} {
  foreach {x y} $outline {
    lappend shape_outline [expr {$x - [lindex $die 0]}] [expr {$y - [lindex $die 1]}]
  }
}

# Layers that signal routes use, and the supply straps as {net layer x0 y0
# x1 y1 width} in nanometres from the die's lower left corner
set routed_layers {}
set straps {}
section def_wiring {
  set text [read_text [dict get $layout_files def]]
  regexp -line {^UNITS DISTANCE MICRONS (\d+)} $text -> units
  set scale [expr {1000.0 / $units}]
  set special_start [string first "\nSPECIALNETS " $text]
  set special_end [string first "\nEND SPECIALNETS" $text]
  set nets_start [string first "\nNETS " $text]
  set nets_end [string first "\nEND NETS" $text]
  if {min($special_start, $special_end, $nets_start, $nets_end) < 0} {
    error "no SPECIALNETS or NETS section in the DEF"
  }

  lassign $die left bottom
  set net ""
  foreach line [split [string range $text $special_start $special_end] "\n"] {
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
    } elseif {[regexp {(?:ROUTED|NEW) (\S+) (\d+) .*\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)} $line \
                -> layer width x0 y0 x1 y1]} {
      set x1 [expr {$x1 eq "*" ? $x0 : $x1}]
      set y1 [expr {$y1 eq "*" ? $y0 : $y1}]
      set strap [list $net $layer]
      foreach value [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]] \
              origin [list $left $bottom $left $bottom] {
        lappend strap [expr {round($value * $scale) - $origin}]
      }
      lappend straps [lappend strap [expr {round($width * $scale)}]]
    }
  }

  foreach {match layer} [regexp -all -inline -line {^LAYER[ \t]+(\S+)} [read_text $::env(TECH_LEF)]] {
    foreach key [list "ROUTED $layer " "NEW $layer "] {
      set at [string first $key $text $nets_start]
      if {$at >= 0 && $at < $nets_end && $layer ni $routed_layers} {
        lappend routed_layers $layer
      }
    }
  }
  unset text
  result def_wiring [expr {[llength $routed_layers] > 0 && [llength $straps] > 0}] \
    "signal routes on $routed_layers, [llength $straps] supply wires"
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

  # Obstructions by layer, as {x0 y0 x1 y1} in nanometres
  set obstructions [dict create]
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [lmap value \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {round($value * $lef_scale)}}]
  }

  # Every routing layer up to the highest one that signals use is
  # obstructed over the whole outline and nowhere else. The boxes are cut
  # on the grid of their own and the outline's edges, and each grid cell is
  # judged at its centre.
  set signal_level 0
  foreach layer $routed_layers {
    set signal_level [expr {max($signal_level, [[[ord::get_db_tech] findLayer $layer] getRoutingLevel])}]
  }
  section lef_signal_layers {
    set checked {}
    set open {}
    set spilled {}
    foreach layer [[ord::get_db_tech] getLayers] {
      set level [$layer getRoutingLevel]
      if {$level == 0 || $level > $signal_level} {
        continue
      }
      set name [$layer getName]
      lappend checked $name
      set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
      set xs [lmap {x y} $shape_outline {set x}]
      set ys [lmap {x y} $shape_outline {set y}]
      foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
        lappend ys [lindex $box 1] [lindex $box 3]
      }
      set xs [lsort -integer -unique $xs]
      set ys [lsort -integer -unique $ys]
      foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
          set cx [expr {($x0 + $x1) / 2.0}]
          set cy [expr {($y0 + $y1) / 2.0}]
          set covered 0
          foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1} {
              set covered 1
              break
            }
          }
          set within [inside $shape_outline $cx $cy]
          if {$within && !$covered && $name ni $open} {
            lappend open $name
          } elseif {!$within && $covered && $name ni $spilled} {
            lappend spilled $name
          }
        }
      }
    }
    result lef_signal_layers [expr {[llength $checked] > 0 && [llength $open] + [llength $spilled] == 0}] \
      "obstructed over the outline: $checked, partly open [first_few $open], beyond the outline [first_few $spilled]"
  }

  # Above the signal layers the block holds only its supply mesh. Those
  # layers carry no obstruction, their shapes are supply pins, and each
  # strap of the layout lies in a pin shape of its own net.
  section lef_mesh_layers {
    set above 0
    set mesh_layers {}
    set obstructed {}
    foreach layer [[ord::get_db_tech] getLayers] {
      set name [$layer getName]
      if {$above && [dict exists $obstructions $name]} {
        lappend obstructed $name
      }
      if {$above && [$layer getRoutingLevel] > 0} {
        lappend mesh_layers $name
      }
      if {[$layer getRoutingLevel] == $signal_level} {
        set above 1
      }
    }
    set signals {}
    set supply_shapes {}
    dict for {pin data} $lef_pins {
      foreach shape [dict get $data shapes] {
        if {[lindex $shape 0] ni $mesh_layers} {
          continue
        }
        if {[dict get $data use] in {POWER GROUND}} {
          lappend supply_shapes [concat [list $pin] $shape]
        } elseif {$pin ni $signals} {
          lappend signals $pin
        }
      }
    }
    set loose {}
    set strap_layers {}
    foreach strap $straps {
      lassign $strap net layer x0 y0 x1 y1 width
      if {$layer ni $mesh_layers || $width == 0} {
        continue
      }
      lappend strap_layers $layer
      set half [expr {$width / 2}]
      set covered 0
      foreach shape $supply_shapes {
        lassign $shape pin shape_layer px0 py0 px1 py1
        if {$pin ne $net || $shape_layer ne $layer} {
          continue
        }
        if {$y0 == $y1 && $x0 >= $px0 && $x1 <= $px1 && $y0 - $half >= $py0 && $y0 + $half <= $py1} {
          set covered 1
        } elseif {$x0 == $x1 && $y0 >= $py0 && $y1 <= $py1 && $x0 - $half >= $px0 && $x0 + $half <= $px1} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend loose "$net $layer ($x0 $y0)"
      }
    }
    set strap_layers [lsort -unique $strap_layers]
    result lef_mesh_layers [expr {[llength $strap_layers] > 0 && [llength $supply_shapes] > 0 \
      && [llength $obstructed] + [llength $signals] + [llength $loose] == 0}] \
      "straps on $strap_layers, [llength $supply_shapes] supply pin shapes above the signal layers,\
 obstructed [first_few $obstructed], signal pins [first_few $signals], straps outside the pins [first_few $loose]"
  }

  # An obstruction or pin over the notch would keep the top out of it
  section lef_notch {
    set xs [lsort -integer -unique [lmap {x y} $shape_outline {set x}]]
    set ys [lsort -integer -unique [lmap {x y} $shape_outline {set y}]]
    set notches {}
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
      foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        if {![inside $shape_outline [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]} {
          lappend notches [list $x0 $y0 $x1 $y1]
        }
      }
    }
    set boxes {}
    dict for {layer rects} $obstructions {
      foreach rect $rects {
        lappend boxes [concat [list $layer] $rect]
      }
    }
    dict for {pin data} $lef_pins {
      lappend boxes {*}[dict get $data shapes]
    }
    set layers {}
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      foreach notch $notches {
        lassign $notch nx0 ny0 nx1 ny1
        if {$x0 < $nx1 && $x1 > $nx0 && $y0 < $ny1 && $y1 > $ny0} {
          lappend layers $layer
        }
      }
    }
    set layers [lsort -unique $layers]
    result lef_notch [expr {[llength $notches] > 0 && [llength $layers] == 0}] \
      "[llength $notches] notch boxes $notches nm, shapes on [llength $layers] layers [first_few $layers]"
  }
}

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

# The outline's edges by name. Horizontal ones are bottom, top and the
# notch floor between, upright ones left, right and the notch side.
proc edge_names {outline} {
  set points [concat $outline [lrange $outline 0 1]]
  set edges {}
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$y0 == $y1} {
      lappend edges [list horizontal $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    } else {
      lappend edges [list upright $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
  }
  set named {}
  foreach {direction low middle high} {horizontal bottom notch_floor top upright left notch_side right} {
    set levels [lsort -integer [lmap edge $edges {
      if {[lindex $edge 0] ne $direction} continue
      lindex $edge 1
    }]]
    foreach edge $edges {
      if {[lindex $edge 0] ne $direction} {
        continue
      }
      set level [lindex $edge 1]
      set name [expr {$level == [lindex $levels 0] ? $low : $level == [lindex $levels end] ? $high : $middle}]
      lappend named [concat [list $name] $edge]
    }
  }
  return $named
}

section pin_order {
  set rows [split [string trimright [read_text [dict get $view_files pin_order]] "\n"] "\n"]
  set header [split [lindex $rows 0] ,]
  if {$header ne $pin_order_header} {
    error "header $header"
  }
  set edges [edge_names $shape_outline]

  # Expected edge, layer, centre and lane of each signal pin
  set expected [dict create]
  dict for {pin data} $def_pins {
    if {[dict get $data use] in {POWER GROUND}} {
      continue
    }
    lassign [lindex [dict get $data shapes] 0] layer x0 y0 x1 y1
    set edge ""
    foreach named $edges {
      lassign $named name direction level low high
      if {$direction eq "horizontal" && $level in [list $y0 $y1] && ($x0 + $x1) / 2.0 >= $low && ($x0 + $x1) / 2.0 <= $high} {
        set edge $name
      } elseif {$direction eq "upright" && $level in [list $x0 $x1] && ($y0 + $y1) / 2.0 >= $low && ($y0 + $y1) / 2.0 <= $high} {
        set edge $name
      }
    }
    set lane ""
    regexp $lane_pin $pin -> group lane
    dict set expected $pin [list $edge $layer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $lane]
  }

  # Expected place along each edge, from the left or from the bottom
  set along [dict create]
  dict for {pin fields} $expected {
    lassign $fields edge layer x y
    dict lappend along $edge [list $pin [expr {$edge in {bottom top notch_floor} ? $x : $y}]]
  }
  set places [dict create]
  dict for {edge pins} $along {
    set place 0
    foreach entry [lsort -real -index 1 $pins] {
      dict set places [lindex $entry 0] [incr place]
    }
  }

  set listed [dict create]
  set wrong {}
  foreach row [lrange $rows 1 end] {
    set fields [split $row ,]
    if {[llength $fields] != [llength $pin_order_header]} {
      error "line \"$row\""
    }
    lassign $fields pin edge layer x y lane order
    if {[dict exists $listed $pin]} {
      lappend wrong $pin
    }
    dict set listed $pin 1
    if {![dict exists $expected $pin]} {
      continue
    }
    lassign [dict get $expected $pin] want_edge want_layer want_x want_y want_lane
    if {$edge ne $want_edge || $layer ne $want_layer || $lane ne $want_lane || $order != [dict get $places $pin]
        || abs($x * 1000 - $want_x) > 1 || abs($y * 1000 - $want_y) > 1} {
      lappend wrong $pin
    }
  }
  set missing {}
  foreach pin [dict keys $expected] {
    if {![dict exists $listed $pin]} {
      lappend missing $pin
    }
  }
  set extra {}
  foreach pin [dict keys $listed] {
    if {![dict exists $expected $pin]} {
      lappend extra $pin
    }
  }
  set counts [lmap {edge pins} $along {list $edge [llength $pins]}]
  result pin_order [expr {[dict size $expected] > 0 && [llength $wrong] + [llength $missing] + [llength $extra] == 0}] \
    "[dict size $listed] pins listed, by edge $counts, differs from the DEF [first_few $wrong],\
 missing [first_few $missing], not in the DEF [first_few $extra]"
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
dict for {mode keys} $mode_models {
  foreach key $keys {
    section lib_${key}_read {
      set path [dict get $view_files $key]
      read_liberty $path
      set model [read_model $path $top]
      result lib_${key}_read [expr {[dict size $model] > 0}] "[dict size $model] pins of $top"
    }
    if {![info exists model] || [dict size $model] == 0} {
      unset -nocomplain model
      continue
    }

    section lib_${key}_ports {
      set missing {}
      set turned {}
      dict for {port direction} $ports {
        if {![dict exists $model $port]} {
          lappend missing $port
        } elseif {[string toupper [dict get $model $port direction]] ne $direction} {
          lappend turned $port
        }
      }
      result lib_${key}_ports [expr {[dict size $ports] > 0 && [llength $missing] + [llength $turned] == 0}] \
        "[dict size $ports] ports, missing [first_few $missing], direction differs [first_few $turned]"
    }

    # Exactly the mode's clocks are marked as clock pins
    section lib_${key}_clocks {
      set marked {}
      dict for {pin data} $model {
        if {[dict get $data clock] eq "true"} {
          lappend marked $pin
        }
      }
      set marked [lsort $marked]
      set wanted [lsort [dict get $mode_clocks $mode]]
      result lib_${key}_clocks [expr {$marked eq $wanted}] "clock pins $marked, the mode's clocks $wanted"
    }

    section lib_${key}_arcs {
      set wanted 0
      set lacking {}
      dict for {port timing} [dict get $port_clocks $mode] {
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
      result lib_${key}_arcs [expr {$wanted > 0 && [llength $lacking] == 0}] \
        "[dict size [dict get $port_clocks $mode]] registered ports, $wanted arcs wanted, missing [first_few $lacking]"
    }

    # Other ports are listed only, for the record
    set untimed {}
    dict for {port direction} $ports {
      if {[dict exists $model $port] && [llength [dict get $model $port arcs]] == 0} {
        lappend untimed [regsub {\[\d+\]$} $port {}]
      }
    }
    puts "NOTE  lib_${key}_untimed: ports without arcs [lsort -unique $untimed]"

    set worst ""
    dict for {port timing} [dict get $port_clocks $mode] {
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
      dict set worst_output $key $worst
    }
    unset model
  }

  # The worst registered clock to output falls from each corner to the next
  section lib_${mode}_corner_order {
    set delays {}
    set detail {}
    foreach key $keys {
      lassign [dict get $worst_output $key] delay clock port
      lappend delays $delay
      lappend detail "$key $delay ps ($clock->$port)"
    }
    set falling 1
    foreach earlier [lrange $delays 0 end-1] later [lrange $delays 1 end] {
      if {$later >= $earlier} {
        set falling 0
      }
    }
    result lib_${mode}_corner_order $falling "worst registered clock to output, [join $detail {, }]"
  }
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
