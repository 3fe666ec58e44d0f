# The top's wire eco: repeaters on long wires into the partitions' pins, and a
# buffer of its own for a register clock pin with a slow slew. It runs on the
# database of the eco stage's threshold swaps (flow/tcl/eco.tcl, kept as
# eco_swaps), adds cells, routes only the nets that it touches (flow/tcl/
# eco_route.tcl) and saves the eco stage's database. It is not part of the
# make flow: none of its three runs on the tenth build ended (the router
# stopped on DRT-1231, then did not converge over the held nets, then wrote a
# wire onto a held net after its retry; runs/calmar_ll_tenth.rst). To run it,
# copy build/calmar_ll/eco.odb to eco_swaps.odb and start openroad on this
# file with the eco stage's environment and FLOW_CORNERS='slow fast'.
#
# Long wires into a partition: a partition's timing view holds each input to a
# scalar setup constraint taken at the characterisation slew, and the flow
# keeps 60 ps of setup at the slow corner into each partition pin for that
# (flow/tcl/partition_setup_vt.tcl). Where threshold swaps could not give it,
# the path was a port buffer driving one long wire: on the tenth build the
# scan inputs ran 107 to 388 um from their port buffers to the partitions'
# pins without a repeater, flat timing read 554 ps of slew at u_lane1's first
# cell behind scan_in[0] and -170.4 ps of setup at the slow corner in the
# functional mode, where the top's timing of the view gave +8.9 ps. Each such
# pin whose wire is over 100 um long gets a chain of repeaters, about one each
# 70 um, along the Manhattan path from the driver to the pin, each moved off
# the macros to the nearest row.
#
# Clock pin slew: sign-off holds every register's clock pin to 60 ps of slew
# at the typical corner. On the tenth build one register hung on a trunk net of
# the tree read 82.8 ps there (89.5 ps at the slow corner in the flow, where
# the next register read 73.4 ps). A register clock pin over 80 ps at the slow
# corner gets a clock buffer of its own beside it; clock gates are left alone.
#
# tx_clk into the partitions: the tree stage reaches u_lane0 and u_lane1
# through one repaired wire, and on the tenth build their tx_clk pins read 275
# and 186 ps of slew at the slow corner in the flow; flat, their registers'
# tx_clk arrived 343.8 and 303.7 ps after the pin, against 236.0 at u_lane2,
# 112.5 ps of skew against 100. A partition's tx_clk pin over 150 ps of slew
# at the slow corner gets clock repeaters along its wire, one each 70 um and
# at least one. core_clk pins are left as they are: the partitions' core_clk
# arrival is balanced against the top's port registers.
source $::env(FLOW_DIR)/tcl/setup.tcl
source $::env(FLOW_DIR)/tcl/eco_route.tcl
load_stage eco_swaps

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_flow_parasitics
set_flow_dont_use
set_flow_derates
# The threshold swaps keep every footprint and wire, so the extraction before
# them still holds.
read_flow_spef $build/eco_before.spef
source $::env(FLOW_DIR)/tcl/partition_setup_vt.tcl
proc scene_args {scene} {
  return [expr {[llength $::corners] > 1 ? [list -scenes $scene] : {}}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

set margin_ps 60
set long_um 100
set segment_um 70
set repeater_cell BUFx6f_ASAP7_75t_L
set clock_slew_ps 80
set clock_cell BUFx4_ASAP7_75t_L
set partition_clock_slew_ps 150
set partition_clock_cell BUFx8_ASAP7_75t_L

# rows and macro outlines, in database units
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {3 * $dbu}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc inside_any {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
proc free_point {x y} {
  return [expr {[inside_any $::row_boxes $x $y] && ![inside_any $::macro_boxes $x $y]}]
}

# a point at distance d along the Manhattan path from (x0, y0) to (x1, y1),
# horizontal first or vertical first
proc path_point {x0 y0 x1 y1 horizontal_first d} {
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
# place along the path, else nearest to it around, within half a segment;
# empty if one has none
proc repeater_points {x0 y0 x1 y1 horizontal_first count} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set step [expr {$::dbu}]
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
        lassign [path_point $x0 $y0 $x1 $y1 $horizontal_first $d] x y
        if {[free_point $x $y]} {
          set found [list $x $y]
          break
        }
      }
    }
    # else the nearest free point around the ideal place, within the same reach
    if {$found eq ""} {
      lassign [path_point $x0 $y0 $x1 $y1 $horizontal_first $ideal] ix iy
      set best {}
      for {set radius $step} {$radius <= $reach && $best eq ""} {set radius [expr {$radius + $step}]} {
        for {set k [expr {-$radius}]} {$k <= $radius} {set k [expr {$k + $step}]} {
          foreach {x y} [list [expr {$ix + $k}] [expr {$iy - $radius}] [expr {$ix + $k}] [expr {$iy + $radius}] \
                              [expr {$ix - $radius}] [expr {$iy + $k}] [expr {$ix + $radius}] [expr {$iy + $k}]] {
            if {[free_point $x $y]} {
              set best [list $x $y]
              break
            }
          }
          if {$best ne ""} {
            break
          }
        }
      }
      set found $best
    }
    if {$found eq ""} {
      return {}
    }
    lappend points $found
  }
  return $points
}

proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      return [list $x $y]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc worst_of {delay} {
  set worst 1e6
  foreach scene $::corners {
    foreach path_end [find_timing_paths {*}[scene_args $scene] -path_delay $delay -group_path_count 1] {
      set worst [expr {min($worst, [$path_end slack] * 1e12)}]
    }
  }
  return $worst
}
puts [format "eco_wires: before, setup %.1f ps and hold %.1f ps" [worst_of max] [worst_of min]]

# partition pins short of the margin, on long wires
set long_pins {}
foreach pin [partition_input_pins {lane_east lane_north}] {
  set slack [partition_setup_at slow $pin]
  if {$slack >= $margin_ps} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] ok px py
  lassign [net_driver_xy $net] dx dy
  set length_um [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
  if {$length_um <= $long_um} {
    puts [format "eco_wires: %s at %.1f ps, %.1f um from its driver, left" [get_full_name $pin] $slack $length_um]
    continue
  }
  lappend long_pins [list [get_full_name $pin] $slack $length_um $dx $dy $px $py]
}

# register clock pins over the slew bound
set slow_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set slew [expr {[get_property $pin slew_max] + 0.0}]
  if {$slew > $clock_slew_ps} {
    lappend slow_clock_pins [list [get_full_name $pin] $slew]
  }
}
# partitions' tx_clk pins over their slew bound
set slow_partition_clocks {}
foreach pin [get_pins -quiet */tx_clk] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set slew [expr {[get_property $pin slew_max] + 0.0}]
  if {$slew <= $partition_clock_slew_ps} {
    continue
  }
  lassign [$iterm getAvgXY] ok px py
  lassign [net_driver_xy [$iterm getNet]] dx dy
  set length_um [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
  lappend slow_partition_clocks [list [get_full_name $pin] $slew $length_um $dx $dy $px $py]
}
puts "eco_wires: [llength $long_pins] partition pins on long wires, [llength $slow_clock_pins] register clock pins over $clock_slew_ps ps, [llength $slow_partition_clocks] partition tx_clk pins over $partition_clock_slew_ps ps"

if {![llength $long_pins] && ![llength $slow_clock_pins] && ![llength $slow_partition_clocks]} {
  save_stage eco
  exit
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

set repeaters 0
set chain 0
foreach entry $long_pins {
  lassign $entry name slack length_um dx dy px py
  set count [expr {int(ceil($length_um / $segment_um)) - 1}]
  set points [repeater_points $dx $dy $px $py 1 $count]
  if {![llength $points]} {
    set points [repeater_points $dx $dy $px $py 0 $count]
  }
  if {![llength $points]} {
    error "eco_wires: no free place for the repeaters of $name"
  }
  incr chain
  # from the driver's end: each new repeater drives the pin, so the chain
  # grows towards it
  set index 0
  foreach point $points {
    incr index
    incr repeaters
    lassign $point x y
    insert_buffer -buffer_cell $repeater_cell -net [get_nets -of_objects [get_pins $name]] -load_pins [get_pins $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name partition_repeater_${chain}_$index -net_name partition_repeater_net_${chain}_$index
  }
  puts [format "eco_wires: %s at %.1f ps, %.1f um from its driver, takes %d repeaters" $name $slack $length_um [llength $points]]
}

set clock_repeaters 0
foreach entry $slow_partition_clocks {
  lassign $entry name slew length_um dx dy px py
  set count [expr {max(1, int(ceil($length_um / $segment_um)) - 1)}]
  set points [repeater_points $dx $dy $px $py 1 $count]
  if {![llength $points]} {
    set points [repeater_points $dx $dy $px $py 0 $count]
  }
  if {![llength $points]} {
    error "eco_wires: no free place for the clock repeaters of $name"
  }
  incr chain
  set index 0
  foreach point $points {
    incr index
    incr clock_repeaters
    lassign $point x y
    insert_buffer -buffer_cell $partition_clock_cell -net [get_nets -of_objects [get_pins $name]] -load_pins [get_pins $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name partition_clock_repeater_${chain}_$index -net_name partition_clock_net_${chain}_$index
    [[sta::sta_to_db_pin [get_pins $name]] getNet] setSigType CLOCK
  }
  puts [format "eco_wires: %s at %.1f ps of slew, %.1f um from its driver, takes %d clock repeaters" $name $slew $length_um [llength $points]]
}

set clock_buffers 0
foreach entry $slow_clock_pins {
  lassign $entry name slew
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lassign [[$iterm getInst] getLocation] x y
  incr clock_buffers
  insert_buffer -buffer_cell $clock_cell -net [get_nets -of_objects [get_pins $name]] -load_pins [get_pins $name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_pin_buffer_$clock_buffers -net_name clock_pin_net_$clock_buffers
  [$iterm getNet] setSigType CLOCK
  puts [format "eco_wires: %s at %.1f ps of slew takes a clock buffer of its own" $name $slew]
}

# Only the new cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr moved
  }
}
if {$moved} {
  error "eco_wires: legalisation moved $moved cells that stood before"
}

# nets of the new cells lose their wires
set touched {}
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  incr added
  lassign [$inst getLocation] x y
  puts [format "eco_wires: %s placed at (%.2f, %.2f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_wires: $added cells added ($repeaters repeaters, $clock_repeaters clock repeaters, $clock_buffers clock buffers), [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/eco_wires_congestion.rpt

set started [clock seconds]
pin_access
puts "eco_wires: pin access took [expr {[clock seconds] - $started}] s"
# The router counts thousands of markers among the held nets' fixed copies
# (6,398 after the first pass on the tenth build, 6,204 halfway through the
# second), which it cannot change; its passes then do not converge. It
# therefore ends after its second pass (iterations 0 and 1), and the markers
# that name a net routed here are counted apart: sign-off's drc judges the
# layout.
proc route_touched_nets {} {
  detailed_route -no_pin_access -droute_end_iter 1 -verbose 1 -output_drc $::build/reports/eco_wires_drc.rpt
}
# The router can stop with DRT-1231 on a pin of a held net that the eco did
# not touch (a pin without an access point): that net then loses its wire
# too and the routing runs again, at most three times in all.
set attempt 0
while 1 {
  incr attempt
  set held [hold_untouched_nets $touched]
  set started [clock seconds]
  set drt_log $build/logs/eco_wires_route_$attempt.log
  set failed [catch {tee -file $drt_log route_touched_nets} result]
  puts "eco_wires: detailed routing of [dict size $touched] nets took [expr {[clock seconds] - $started}] s"
  release_held_nets $held
  if {!$failed} {
    break
  }
  if {$attempt >= 3 || ![string match *DRT-1231* $result]} {
    error $result
  }
  set stream [open $drt_log]
  set text [read $stream]
  close $stream
  set added_nets 0
  foreach {- name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_wires: the router named $name, which the database lacks"
    }
    set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
    if {[dict exists $touched [$net getName]]} {
      error "eco_wires: $name has no access point on a net that is routed again"
    }
    dict set touched [$net getName] $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr added_nets
    puts "eco_wires: $name had no access point for the router; [$net getName] is routed again"
  }
  if {!$added_nets} {
    error "eco_wires: DRT-1231 without a pin in the router's log"
  }
}
set markers 0
set own_markers 0
set report [open $build/reports/eco_wires_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[dict exists $touched [regsub {^net:} $source {}]]} {
        incr own_markers
        break
      }
    }
  }
}
close $report
puts "eco_wires: $markers router markers after two passes, $own_markers of them on a net routed here"
if {![design_is_routed]} {
  error "unrouted nets remain"
}
save_stage eco
