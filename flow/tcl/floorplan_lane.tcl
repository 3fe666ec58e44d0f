source $::env(FLOW_DIR)/tcl/setup.tcl
source $::env(FLOW_DIR)/tcl/scan.tcl

read_verilog $build/synth.v
link_design $level
read_constraints $::env(FLOW_SDC)
check_constraints
set_flow_parasitics
set_flow_dont_use

# scan flops
scan_swap scan_en

# outline
# Both footprints hold the same cells at 58%, with the long side 74/64 of the
# short one; lane_north is lane_east turned by a quarter, so its PHY face is
# the north edge. Sides are kept on a 0.54 um grid.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set utilization 0.58
set aspect [expr {74.0 / 64.0}]
set margin 1.08
set core_short [expr {sqrt($cell_area / $utilization / $aspect)}]
set short [expr {ceil(($core_short + 2 * $margin) / 0.54) * 0.54}]
set long [expr {ceil(($core_short * $aspect + 2 * $margin) / 0.54) * 0.54}]
if {$level eq "lane_east"} {
  set width $short
  set height $long
} else {
  set width $long
  set height $short
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "outline %.2f x %.2f um for %.1f um2 of cells" $width $height $cell_area]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

# pins
# The PHY face carries the receive half (rx_rclk, its reset and phy_rx_data)
# and the transmit half (phy_tx_data); the opposite face carries the core side,
# with rxl and status across from the receive half and txl and txs across from
# the transmit half, so each path crosses the block in a straight line.
set receive_phy [get_ports {rx_rst_n phy_rx_data*}]
set transmit_phy [get_ports phy_tx_data*]
set receive_core [get_ports {rxl_* sts_*}]
set transmit_core [get_ports {txl_* txs_* tx_srst_n}]
set common_core [get_ports {core_srst_n cfg_* scan_* test_mode}]
if {$level eq "lane_east"} {
  set half [expr {$height / 2}]
  set_io_pin_constraint -region right:$half-$height -pin_names $receive_phy
  set_io_pin_constraint -region right:0-$half -pin_names $transmit_phy
  set_io_pin_constraint -region left:[expr {$half + 6}]-$height -pin_names $receive_core
  set_io_pin_constraint -region left:0-[expr {$half - 6}] -pin_names $transmit_core
  set_io_pin_constraint -region left:[expr {$half - 6}]-[expr {$half + 6}] -pin_names $common_core
} else {
  set half [expr {$width / 2}]
  set_io_pin_constraint -region top:0-$half -pin_names $receive_phy
  set_io_pin_constraint -region top:$half-$width -pin_names $transmit_phy
  set_io_pin_constraint -region bottom:0-[expr {$half - 6}] -pin_names $receive_core
  set_io_pin_constraint -region bottom:[expr {$half + 6}]-$width -pin_names $transmit_core
  set_io_pin_constraint -region bottom:[expr {$half - 6}]-[expr {$half + 6}] -pin_names $common_core
}
# clock pins sit in the middle of the logic that they drive
# The PHY face lies on the notch edge, where the top reaches a pin only through
# a port on top of it, so tx_clk, which the top also drives to tx_sequencer,
# enters on the core face across from the transmit half.
if {$level eq "lane_east"} {
  place_pin -pin_name core_clk -layer M4 -location [list 0 $half] -force_to_die_boundary
  place_pin -pin_name rx_rclk -layer M4 -location [list $width [expr {$height * 0.75}]] -force_to_die_boundary
  place_pin -pin_name tx_clk -layer M4 -location [list 0 [expr {$height * 0.25}]] -force_to_die_boundary
} else {
  place_pin -pin_name core_clk -layer M5 -location [list $half 0] -force_to_die_boundary
  place_pin -pin_name rx_rclk -layer M5 -location [list [expr {$width * 0.25}] $height] -force_to_die_boundary
  place_pin -pin_name tx_clk -layer M5 -location [list [expr {$width * 0.75}] 0] -force_to_die_boundary
}
place_pins -hor_layers M4 -ver_layers M5 -annealing

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

save_stage floorplan
