source $::env(FLOW_DIR)/tcl/setup.tcl
load_stage global_route

# the partitions as they now stand
refresh_block_masters [lmap footprint {lane_east lane_north} {
  file join $::env(FLOW_BUILD_ROOT) $footprint $footprint.lef
}]

# interior pins on their tracks
# The floorplan now places them so; this mends a database placed before.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name {tx_clk tx_rst_n} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  place_pin_on_track $name [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# route on M2 to M7, M1 holding only the cells' own pins
set_routing_layers -signal M2-M7 -clock M4-M7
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
