source $::env(FLOW_DIR)/tcl/setup.tcl
load_stage global_route

# route on M2 to M5, M1 holding only the cells' own pins
set_routing_layers -signal M2-M5 -clock M4-M5
set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $build/reports/detail_route_drc.rpt]
detailed_route {*}$route_args

# antennas
set antenna_rounds 0
while {[check_antennas -report_file $build/reports/detail_route_antennas.rpt] > 0 && $antenna_rounds < 3} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route {*}$route_args
  incr antenna_rounds
}

# A layout with open nets is kept for the eco stage and for sign-off, which
# reports them.
save_stage detail_route
if {![design_is_routed]} {
  puts "WARNING: unrouted nets remain after detailed routing"
}
