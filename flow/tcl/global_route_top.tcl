source $::env(FLOW_DIR)/tcl/setup.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_flow_parasitics
set_flow_dont_use
set_flow_derates

# later clocks for the clock gates whose enables miss setup
# (flow/tcl/gate_skew.tcl), at the placement's estimates; the new buffers are
# legalized before routing
source $::env(FLOW_DIR)/tcl/gate_skew.tcl
estimate_parasitics -placement
delay_late_gates 3 20 25 BUFx4_ASAP7_75t_L
detailed_placement
check_placement -verbose

# layers
# The top routes on M2 to M7, over the partitions on M6 and M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# route
pin_access
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_initial

# wire repairs (flow/tcl/wire_repair.tcl) at the global routes' estimates,
# before the repairs below see the new cells: repeaters about each 70 um on
# the wire into a partition's signal pin over 150 ps of slew or over 100 um
# from its driver, clock repeaters
# on a partition's tx_clk wire over 150 ps, and a clock buffer of its own for
# a register clock pin over 75 ps (sign-off's bound is 60 ps at the typical
# corner; the tenth build's one miss read 82.8 ps there and 89.5 ps at the
# slow corner, the next register 73.4 ps at the slow corner and under 60 ps at
# the typical one)
source $::env(FLOW_DIR)/tcl/wire_repair.tcl
wire_repair_init
set repair_pins [wire_repair_partition_pins 150 100]
set repair_clocks [wire_repair_partition_clocks 150]
set repair_clock_pins [wire_repair_clock_pins 75]
puts "wire_repair: [llength $repair_pins] partition pins over 150 ps or 100 um, [llength $repair_clocks] partition tx_clk pins over 150 ps, [llength $repair_clock_pins] register clock pins over 75 ps"
global_route -start_incremental
set repeaters 0
foreach entry $repair_pins {
  incr repeaters [wire_repair_chain $entry 70 BUFx6f_ASAP7_75t_L partition_repeater 0]
}
foreach entry $repair_clocks {
  incr repeaters [wire_repair_chain $entry 70 BUFx8_ASAP7_75t_L partition_clock_repeater 1]
}
foreach entry $repair_clock_pins {
  wire_repair_clock_buffer $entry BUFx4_ASAP7_75t_L
}
puts "wire_repair: $repeaters repeaters and clock repeaters, [llength $repair_clock_pins] clock buffers"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/global_route_wire_repair.rpt
estimate_parasitics -global_routing
report_stage global_route_wire_repair

# tx_clk balanced again on the global routes
# The tree stage balances tx_clk at the placement's estimates (33.6 ps of
# flat spread on the tenth build's tree), and the clock repeaters above then
# lengthen the partitions' tx_clk paths by what their wires need: on the same
# tree the global routes read 85.7 ps (u_lane0 latest, u_lane2 earliest),
# and the fourteenth build's extraction 101.6 ps against the limit of 100 ps.
# The arrivals are therefore balanced here once more, on the global routes:
# each sink earlier than the latest by more than tx_clk_spread (a
# partition's pin counting with its view's internal latency, as in the tree
# stage) gets a BUFx4 ahead of it, one a round, until none does. The latest
# sink is not moved, so the insertion delay stays. The other 50 ps of the
# limit are left for the difference between these estimates and the
# extraction (16 ps on the fourteenth build's u_lane0 and u_lane2).
source $::env(FLOW_DIR)/tcl/clock_tree.tcl
set tx_clk_spread 50
set block_latency {}
foreach footprint {lane_east lane_north} {
  foreach pin {core_clk tx_clk} {
    dict set block_latency $footprint $pin [liberty_clock_tree_path \
      [file join $::env(FLOW_BUILD_ROOT) $footprint ${footprint}_slow.lib] $pin]
  }
}
proc report_partition_clock_arrivals {port block_latency} {
  foreach pin [lsort [lmap object [get_pins -quiet */$port] {get_full_name $object}]] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [dict exists $block_latency [$master getName] $port]} {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      puts [format "tx_clk_balance: %s %.1f ps at the pin, %.1f ps flat" $pin $arrival \
        [expr {$arrival + [dict get $block_latency [$master getName] $port]}]]
    }
  }
}
# one round: a BUFx4 ahead of each group of early sinks on one net, put in by
# the resizer, at the group's centre or, where that lies on a partition or an
# SRAM, the nearest free point. (With the tree stage's pad_clock_sinks, which
# edits the database directly, repair_design below stopped with EST-0104,
# inconsistent parasitics state.)
proc tx_clk_pad_round {port block_latency spread} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set tree [clock_trim_walk $net $block_latency 0]
  lassign [clock_trim_bounds $tree] latest earliest
  set low [expr {$latest - $spread}]
  set groups [clock_pad_collect $tree $net $low]
  set dbu [expr {double($::wire_repair_dbu)}]
  set count 0
  dict for {net_name sinks} $groups {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      set pin [get_pins [lindex $sink 0]]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
      lappend pins $pin
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    if {![wire_repair_free_point $x $y]} {
      set free [wire_repair_free_around $x $y [expr {20 * $::wire_repair_dbu}]]
      if {$free eq ""} {
        error "tx_clk_balance: no free place for a pad near ($x, $y)"
      }
      lassign $free x y
    }
    incr ::tx_clk_pad_index
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name tx_clk_pad_$::tx_clk_pad_index -net_name tx_clk_pad_net_$::tx_clk_pad_index
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    incr count
  }
  puts [format "tx_clk_balance: sinks %.1f to %.1f ps, padding %d groups below %.1f ps" $earliest $latest $count $low]
  return $count
}
set ::tx_clk_pad_index 0
report_clock_flat tx_clk $block_latency
report_partition_clock_arrivals tx_clk $block_latency
set tx_clk_pads 0
for {set round 1} {$round <= 8} {incr round} {
  global_route -start_incremental
  set added [tx_clk_pad_round tx_clk $block_latency $tx_clk_spread]
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/global_route_tx_clk_$round.rpt
  estimate_parasitics -global_routing
  incr tx_clk_pads $added
  if {$added == 0} {
    break
  }
}
if {$added != 0} {
  error "tx_clk_balance: sinks still below the spread after eight rounds"
}
check_placement -verbose
report_clock_flat tx_clk $block_latency
report_partition_clock_arrivals tx_clk $block_latency
puts "tx_clk_balance: $tx_clk_pads BUFx4 pads in $round rounds"

# repair on routed wires
# Extracted slews ran up to 10% over this estimate on long nets, so slew is
# repaired to 80% of the limit.
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -max_utilization 85
unset_dont_use [get_lib_cells HB*_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_utilization 85 -max_buffer_percent 30
set_flow_dont_use
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route_repair_timing.rpt

# wire repairs again, on the partitions' signal pins alone
# The setup repair above removes buffers, and on the eleventh build it took
# out the one in front of u_lane1/scan_in[1], whose port buffer then drove
# 276 um of wire to the pin alone (436 ps of slew there after extraction,
# where the first wire repair had seen 77 um); it also took out repeaters
# that the first wire repair had put in. After the last repair that
# removes cells, the pins over 150 ps or 200 um are taken once more. A
# bound of 100 um here (the thirteenth build) also took u_lane3/scan_in[1]
# on 199 um: with its two repeaters the path lost 36.4 ps at the partition's view, whose
# setup is taken at a characterisation slew, and left -7.0 ps, where the
# eleventh build's flat misses were all on wires of 224 to 276 um.
set repair_pins [wire_repair_partition_pins 150 200]
puts "wire_repair: [llength $repair_pins] partition pins over 150 ps or 200 um after the repairs"
if {[llength $repair_pins]} {
  global_route -start_incremental
  set repeaters 0
  foreach entry $repair_pins {
    incr repeaters [wire_repair_chain $entry 70 BUFx6f_ASAP7_75t_L partition_repeater 0]
  }
  puts "wire_repair: $repeaters repeaters after the repairs"
  global_connect
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build/reports/global_route_wire_repair_again.rpt
  estimate_parasitics -global_routing
}
report_stage global_route_wire_repair_again

# antennas
# The ASAP7 technology LEF has no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $build/reports/global_route_antennas.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

estimate_parasitics -global_routing
report_stage global_route

check_supplies
check_constraints
save_stage global_route
