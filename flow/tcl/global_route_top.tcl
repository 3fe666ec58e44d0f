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
