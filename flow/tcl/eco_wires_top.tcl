# The top's wire eco: repeaters on long wires into the partitions' pins, and a
# buffer of its own for a register clock pin with a slow slew, on a routed
# database. It runs on the database of the eco stage's threshold swaps
# (flow/tcl/eco.tcl, kept as eco_swaps), adds cells with the procedures of
# flow/tcl/wire_repair.tcl, routes only the nets that it touches (flow/tcl/
# eco_route.tcl) and saves the eco stage's database. It is not part of the
# make flow: none of its three runs on the tenth build ended (the router
# stopped on DRT-1231, then did not converge over the held nets, then wrote a
# wire onto a held net after its retry; runs/calmar_ll_tenth.rst), and the
# global-route stage now makes the same kinds of repair before detailed
# routing. To run it, copy build/calmar_ll/eco.odb to eco_swaps.odb and start
# openroad on this file with the eco stage's environment and
# FLOW_CORNERS='slow fast'.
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
source $::env(FLOW_DIR)/tcl/wire_repair.tcl
proc scene_args {scene} {
  return [wire_repair_scene_args $scene]
}
wire_repair_init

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
  set entry [wire_repair_entry $pin]
  if {[lindex $entry 2] <= $long_um} {
    puts [format "eco_wires: %s at %.1f ps, %.1f um from its driver, left" [get_full_name $pin] $slack [lindex $entry 2]]
    continue
  }
  lappend long_pins $entry
}
set slow_clock_pins [wire_repair_clock_pins $clock_slew_ps]
set slow_partition_clocks [wire_repair_partition_clocks $partition_clock_slew_ps]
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
foreach entry $long_pins {
  incr repeaters [wire_repair_chain $entry $segment_um $repeater_cell partition_repeater 0]
}
set clock_repeaters 0
foreach entry $slow_partition_clocks {
  incr clock_repeaters [wire_repair_chain $entry $segment_um $partition_clock_cell partition_clock_repeater 1]
}
set clock_buffers 0
foreach entry $slow_clock_pins {
  wire_repair_clock_buffer $entry $clock_cell
  incr clock_buffers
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
