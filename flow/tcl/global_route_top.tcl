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
