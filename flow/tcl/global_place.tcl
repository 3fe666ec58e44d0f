source $::env(FLOW_DIR)/tcl/setup.tcl
source $::env(FLOW_DIR)/tcl/scan.tcl
load_stage pdn
read_constraints $::env(FLOW_SDC)
set_flow_parasitics
set_flow_dont_use
set_flow_derates

# chains
# A lane's chains 0 to 2 run on core_clk, 3 and 4 on rx_rclk and 5 on tx_clk;
# the top's own are 24 to 37 on core_clk, 38 on tx_clk and 39 on pclk.
if {$level eq "calmar_ll"} {
  set chains {{core_clk 24 14} {tx_clk 38 1} {pclk 39 1}}
} else {
  set chains {{core_clk 0 3} {rx_rclk 3 2} {tx_clk 5 1}}
}

# synthesis buffers
# The top's PHY ports lie on the partitions' pins and stay unbuffered.
remove_buffers
if {$level eq "calmar_ll"} {
  foreach port [[ord::get_db_block] getBTerms] {
    if {[regexp {^(phy_|rx_rclk|rx_rst)} [$port getName]]} {
      [$port getNet] setDoNotTouch 1
    }
  }
}
buffer_ports

# rough placement for stitching
set area [area_summary]
# At the top the cells fill a fifth of the rows; a floor of 0.6 keeps them
# clustered at their banks and partitions instead of spread over the arms.
set density [expr {min(0.90, max(0.60, [dict get $area cells] / [dict get $area rows] + 0.12))}]
global_placement -skip_io -density $density

# scan stitching
scan_stitch $chains
if {$level ne "calmar_ll"} {
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
  # The pin placer keeps pins off the supply straps but not at spacing from them.
  clear_straps_at_pins
}

# constants
# The top's netlist has one TIEHI and one TIELO for all its constant pins,
# which sit as far as 200 um apart, so each pin gets a tie cell of its own.
if {$level eq "calmar_ll"} {
  foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 1.0 [get_lib_pins */$tie]
  }
}

# timing-driven placement
global_placement -timing_driven -density $density
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

check_constraints
check_supplies
save_stage global_place
