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
set_flow_parasitics
set_flow_dont_use
set_flow_derates

# slew with margin
# Sign-off's extracted slews ran up to 10% over the global route's estimate
# on long nets, so slew is repaired here to 80% of the limit. The tie nets
# are left to the next step. (The global routes are read back by an empty
# incremental round first; repair_design then builds its trees from them.)
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
set tie_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
        [$iterm getNet] setDoNotTouch 1
        lappend tie_nets [$iterm getNet]
      }
    }
  }
}
repair_design -slew_margin 20
foreach net $tie_nets {
  $net setDoNotTouch 0
}

global_route -start_incremental
set mended [mend_sram_clocks fakeram_256x128 core_clk core_clk 25000 0]

# partition outputs
# repair_design leaves the nets that a partition's pin drives: in the sixth
# build it reported 7 slew violations here and mended none, and one such net
# (rxl_block[49], 124 um from u_lane0's pin to its load) reached 0.3254 ns at
# sign-off against 0.32. Each partition output whose load sees more than 80%
# of the limit gets a buffer halfway between the pin and its loads.
proc mend_block_output_slews {limit_ps cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach inst [get_cells -filter "ref_name == lane_east || ref_name == lane_north"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1} {
        continue
      }
      set worst 0.0
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $load slew_max]
        if {[string is double -strict $slew]} {
          set worst [expr {max($worst, $slew)}]
        }
      }
      if {$worst > $limit_ps} {
        lappend found [list $pin $net $worst]
      }
    }
  }
  set mended 0
  foreach item $found {
    lassign $item pin net worst
    set driver [sta::sta_to_db_pin $pin]
    set box [$driver getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set count 0
    set sx 0
    set sy 0
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set load_box [$iterm getBBox]
        incr sx [$load_box xCenter]
        incr sy [$load_box yCenter]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set bx [expr {($x + $sx / $count) / 2.0 / $dbu}]
    set by [expr {($y + $sy / $count) / 2.0 / $dbu}]
    incr mended
    insert_buffer -buffer_cell $cell -net $net -location [list $bx $by] \
      -buffer_name block_out_buf_$mended -net_name block_out_net_$mended
    puts [format "detail_route: %s drives %s with %.1f ps of slew, buffered at (%.1f, %.1f)" \
      [get_full_name $pin] [get_full_name $net] $worst $bx $by]
  }
  return $mended
}
set block_outputs [mend_block_output_slews 256 BUFx4f_ASAP7_75t_R]
puts "detail_route: $block_outputs partition outputs buffered"

# scan inputs
# Scan is stitched after the ports are buffered, so a top chain starts at a
# flop's scan input unless hold repair put a buffer there. Sign-off wants a
# buffer at every port that switches: on the ninth build scan_in[29] met its
# flop directly. Such a port gets a buffer beside its pin.
proc buffer_scan_inputs {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set buffered 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set bare 0
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![$master isBlock] && ![regexp {^(BUF|HB)} [$master getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
    incr buffered
    insert_buffer -buffer_cell $cell -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
      -buffer_name scan_in_buffer_$buffered -net_name scan_in_buffered_$buffered
    puts "detail_route: [$bterm getName] buffered at ([format %.1f $x], [format %.1f $y])"
  }
  return $buffered
}
set scan_buffers [buffer_scan_inputs BUFx2_ASAP7_75t_R]
puts "detail_route: $scan_buffers scan inputs buffered"

# constants
# Synthesis left one TIEHI and one TIELO for the whole top, each wired across
# 120 to 200 um of die to 8 or 13 pins (the reset synchronizers' D and SETN
# among them), and sign-off read 0.46 ns of slew there against 0.32. Each
# tie pin now gets a tie cell of its own beside it.
set ties 0
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  set before_ties [llength [[ord::get_db_block] getInsts]]
  repair_tie_fanout -separation 1.0 [get_lib_pins */$tie]
  incr ties [expr {[llength [[ord::get_db_block] getInsts]] - $before_ties}]
}
puts "detail_route: $mended SRAM clock pins moved, $ties tie cells added"
detailed_placement
check_placement -verbose
# The incremental rounds may leave a few global-routing cells over their
# capacity, which the detailed router resolves: on the eighth build the round
# after these repairs left 6 tracks of overflow (3 on M2, 3 on M4) in 8.3
# million, and stopped the stage. The overflow stays in the log.
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/detail_route_repairs.rpt
estimate_parasitics -global_routing

# hold leftovers
# repair_timing -hold leaves a few endpoints whose only fix is on their own
# input (RSZ-0064), such as scan inputs fed straight from a flop's output.
# Each gets a hold buffer in front of that pin alone.
proc mend_hold_leftovers {cell margin_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # path ends live only until the next change, so the pins are taken first
  set found {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 100 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    if {![get_property $pin is_port] && [lsearch -exact -index 0 $found $name] < 0} {
      lappend found [list $name [expr {[$path_end slack] * 1e12}]]
    }
  }
  set mended 0
  foreach item $found {
    lassign $item name slack
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    incr mended
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
    puts [format "hold mend: %s at %.1f ps takes %s" $name $slack $cell]
  }
  return $mended
}

global_route -start_incremental
unset_dont_use [get_lib_cells HB*_ASAP7_75t_*]
set held [mend_hold_leftovers HB2xp67_ASAP7_75t_R 5]
set_flow_dont_use
if {$held > 0} {
  detailed_placement
  check_placement -verbose
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/detail_route_hold.rpt
estimate_parasitics -global_routing
report_stage detail_route_repaired
# The router writes its markers after each iteration too, which shows where
# its work lies.
set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $build/reports/detail_route_drc.rpt \
  -drc_report_iter_step 1]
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
