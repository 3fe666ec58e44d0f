# Wire repairs at the top: repeaters on wires into the partitions' pins, clock
# repeaters on a partition's tx_clk wire, and a clock buffer of its own for a
# register clock pin with a slow slew. The procedures find the pins and insert
# the cells at their places; the caller legalizes and routes. The global-route
# stage (flow/tcl/global_route_top.tcl) runs them before its repairs; the wire
# eco (flow/tcl/eco_wires_top.tcl, outside the make flow) uses the same
# procedures on a routed database.
#
# Why: a partition's timing view holds each input to a scalar constraint taken
# at its characterisation slew, and sets no slew limit on its pins, so neither
# the repairs nor the view-based timing see a long wire into a partition. On
# the tenth build the scan inputs ran 107 to 388 um from their port buffers to
# the partitions' pins without a repeater: up to 974 ps of slew at a pin at the
# slow corner, 554 ps at u_lane1's first cell behind scan_in[0], and -170.4 ps
# of flat setup at the slow corner in the functional mode, where the top's
# timing of the views read +8.9 ps. The same build had 45 partition input pins
# over 150 ps of slew, the tx_clk pins of u_lane0 and u_lane1 at 275 and
# 186 ps behind one wire (112.5 ps of flat tx_clk skew against 100 ps), and a
# register hung on a trunk net of the tree at 82.8 ps of clock slew at the
# typical corner against sign-off's 60 ps.

proc wire_repair_scene_args {scene} {
  return [expr {[llength $::corners] > 1 ? [list -scenes $scene] : {}}]
}

# rows and macro outlines (with a 3 um halo), in database units
proc wire_repair_init {} {
  set ::wire_repair_block [ord::get_db_block]
  set ::wire_repair_dbu [$::wire_repair_block getDbUnitsPerMicron]
  set ::wire_repair_macros {}
  set ::wire_repair_macro_outlines {}
  set halo [expr {3 * $::wire_repair_dbu}]
  foreach inst [$::wire_repair_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::wire_repair_macro_outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend ::wire_repair_macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set ::wire_repair_rows {}
  foreach row [$::wire_repair_block getRows] {
    set box [$row getBBox]
    lappend ::wire_repair_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc wire_repair_inside_any {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# on a row and off the macros, with their halo or without
proc wire_repair_free_point {x y {halo 1}} {
  set macros [expr {$halo ? $::wire_repair_macros : $::wire_repair_macro_outlines}]
  return [expr {[wire_repair_inside_any $::wire_repair_rows $x $y] && ![wire_repair_inside_any $macros $x $y]}]
}

# a point at distance d along the Manhattan path from (x0, y0) to (x1, y1),
# horizontal first or vertical first
proc wire_repair_path_point {x0 y0 x1 y1 horizontal_first d} {
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  if {$horizontal_first} {
    if {$d <= $dx} {
      return [list [expr {$x0 + $sx * $d}] $y0]
    }
    return [list $x1 [expr {$y0 + $sy * min($d - $dx, $dy)}]]
  }
  if {$d <= $dy} {
    return [list $x0 [expr {$y0 + $sy * $d}]]
  }
  return [list [expr {$x0 + $sx * min($d - $dy, $dx)}] $y1]
}

# the repeaters' places on one path: each the free point nearest its ideal
# place along the path within half a segment, else the nearest free point
# around that place, else (a path across a macro) the nearest free point to
# the driver, off the macro's halo or else off the macro; points that fall together count once; empty if one has none
proc wire_repair_points {x0 y0 x1 y1 horizontal_first count {fallback 0}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set step $::wire_repair_dbu
  set reach [expr {$length / double($count + 1) / 2}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set ideal [expr {$length * $i / double($count + 1)}]
    set found {}
    for {set offset 0} {$offset <= $reach && $found eq ""} {set offset [expr {$offset + $step}]} {
      foreach d [list [expr {$ideal - $offset}] [expr {$ideal + $offset}]] {
        if {$d < 0 || $d > $length} {
          continue
        }
        lassign [wire_repair_path_point $x0 $y0 $x1 $y1 $horizontal_first $d] x y
        if {[wire_repair_free_point $x $y]} {
          set found [list $x $y]
          break
        }
      }
    }
    # else the nearest free point around the ideal place, within half a
    # segment or 15 um, whichever is more (a short wire beside a macro)
    if {$found eq ""} {
      lassign [wire_repair_path_point $x0 $y0 $x1 $y1 $horizontal_first $ideal] ix iy
      set found [wire_repair_free_around $ix $iy [expr {max($reach, 15 * $step)}]]
    }
    # else, where the path crosses a macro, the nearest free point to the
    # driver within 15 um, with the halo if there is one, once (on the tenth
    # build's tree, u_lane0's rxl_realign runs from a driver in the strip
    # beside the partition, inside its halo, straight across it)
    if {$found eq "" && $fallback} {
      set found [wire_repair_free_around $x0 $y0 [expr {15 * $step}]]
      if {$found eq ""} {
        set found [wire_repair_free_around $x0 $y0 [expr {15 * $step}] 0]
      }
    }
    if {$found eq ""} {
      return {}
    }
    if {$found ni $points} {
      lappend points $found
    }
  }
  return $points
}

# the free point nearest to (x, y) within a radius, empty if none
proc wire_repair_free_around {x y around {halo 1}} {
  set step $::wire_repair_dbu
  if {[wire_repair_free_point $x $y $halo]} {
    return [list $x $y]
  }
  for {set radius $step} {$radius <= $around} {set radius [expr {$radius + $step}]} {
    for {set k [expr {-$radius}]} {$k <= $radius} {set k [expr {$k + $step}]} {
      foreach {px py} [list [expr {$x + $k}] [expr {$y - $radius}] [expr {$x + $k}] [expr {$y + $radius}] \
                            [expr {$x - $radius}] [expr {$y + $k}] [expr {$x + $radius}] [expr {$y + $k}]] {
        if {[wire_repair_free_point $px $py $halo]} {
          return [list $px $py]
        }
      }
    }
  }
  return {}
}

proc wire_repair_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      return [list $x $y]
    }
  }
  set bterms [$net getBTerms]
  if {![llength $bterms]} {
    error "wire_repair: net [$net getName] has no driver"
  }
  set box [[lindex $bterms 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a pin's entry: name, slew (ps, the worst corner), Manhattan distance from its
# net's driver (um) and both ends in database units
proc wire_repair_entry {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok px py
  lassign [wire_repair_driver_xy [$iterm getNet]] dx dy
  set length_um [expr {(abs($px - $dx) + abs($py - $dy)) / double($::wire_repair_dbu)}]
  set slew [expr {[get_property $pin slew_max] + 0.0}]
  return [list [get_full_name $pin] $slew $length_um $dx $dy $px $py]
}

# the partitions' signal input pins over a slew bound (ps) or further than
# long_um from their net's driver
proc wire_repair_partition_pins {slew_ps long_um} {
  set entries {}
  foreach inst [$::wire_repair_block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        error "wire_repair: [$inst getName]/[[$iterm getMTerm] getName] is not in the timing graph"
      }
      set entry [wire_repair_entry $pin]
      if {[lindex $entry 1] > $slew_ps || [lindex $entry 2] > $long_um} {
        lappend entries $entry
      }
    }
  }
  return $entries
}

# the partitions' tx_clk pins over a slew bound (ps)
proc wire_repair_partition_clocks {slew_ps} {
  set entries {}
  foreach pin [get_pins -quiet */tx_clk] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set entry [wire_repair_entry $pin]
    if {[lindex $entry 1] > $slew_ps} {
      lappend entries $entry
    }
  }
  return $entries
}

# register clock pins over a slew bound (ps); clock gates and blocks are left
proc wire_repair_clock_pins {slew_ps} {
  set entries {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set slew [expr {[get_property $pin slew_max] + 0.0}]
    if {$slew > $slew_ps} {
      lappend entries [list [get_full_name $pin] $slew]
    }
  }
  return $entries
}

# a chain of cells from the driver's end towards the pin, about one each
# segment_um and at least one; each new cell drives the pin, so the chain
# grows towards it. Returns the number of cells.
proc wire_repair_chain {entry segment_um cell prefix clock} {
  lassign $entry name slew length_um dx dy px py
  set count [expr {max(1, int(ceil($length_um / $segment_um)) - 1)}]
  set points [wire_repair_points $dx $dy $px $py 1 $count]
  if {![llength $points]} {
    set points [wire_repair_points $dx $dy $px $py 0 $count]
  }
  if {![llength $points]} {
    set points [wire_repair_points $dx $dy $px $py 1 $count 1]
  }
  if {![llength $points]} {
    error "wire_repair: no free place for the repeaters of $name"
  }
  incr ::wire_repair_chains
  set index 0
  foreach point $points {
    incr index
    lassign $point x y
    set dbu [expr {double($::wire_repair_dbu)}]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $name]] -load_pins [get_pins $name] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name ${prefix}_${::wire_repair_chains}_$index -net_name ${prefix}_net_${::wire_repair_chains}_$index
    if {$clock} {
      [[sta::sta_to_db_pin [get_pins $name]] getNet] setSigType CLOCK
    }
  }
  puts [format "wire_repair: %s at %.1f ps of slew, %.1f um from its driver, takes %d %s" \
    $name $slew $length_um [llength $points] $cell]
  return [llength $points]
}

# a clock buffer of its own beside a register
proc wire_repair_clock_buffer {entry cell} {
  lassign $entry name slew
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lassign [[$iterm getInst] getLocation] x y
  incr ::wire_repair_chains
  set dbu [expr {double($::wire_repair_dbu)}]
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $name]] -load_pins [get_pins $name] \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name clock_pin_buffer_$::wire_repair_chains -net_name clock_pin_net_$::wire_repair_chains
  [$iterm getNet] setSigType CLOCK
  puts [format "wire_repair: %s at %.1f ps of slew takes a clock buffer of its own" $name $slew]
}
set ::wire_repair_chains 0
