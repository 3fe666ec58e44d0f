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

# The top's M5 straps end 0.1 um under lane_north's edge pins, some on the
# pin's own track; they stop 1 um short of every partition pin, so that the
# route can come in on M5 (the fourth route left one short there).
clear_straps_at_pins 0.08 0.12 1.0

# SRAM clocks on free leaves
# A tree stage that hung an SRAM's clock pin on a leaf behind a clock gate
# left the bank stopped whenever that gate is off. Such pins are moved to the
# nearest free leaf here, and their nets routed globally again.
source $::env(FLOW_DIR)/tcl/clock_tree.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental
if {[mend_sram_clocks fakeram_256x128 core_clk core_clk 25000] > 0} {
  detailed_placement
  check_placement -verbose
}
global_route -end_incremental -congestion_report_file $build/reports/detail_route_sram_clocks.rpt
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
