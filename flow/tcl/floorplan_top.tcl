source $::env(FLOW_DIR)/tcl/setup.tcl
source $::env(FLOW_DIR)/tcl/scan.tcl

read_verilog $build/synth.v
link_design $level
read_constraints $::env(FLOW_SDC)
check_constraints
set_flow_parasitics
set_flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# scan flops
scan_swap scan_en

# The top's own scan outputs are tied low in the RTL, on the tie net of other
# constants, which takes a port's name. Once stitching moves the port, the
# netlist writer would merge that net with the port bit, so it is renamed.
foreach port [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain] && $chain >= 24} {
    set net [$port getNet]
    if {[$net getName] eq [$port getName]} {
      $net rename "scan_tie_$chain"
    }
  }
}

# outline
# An L: the bounding box less its upper-right corner, where the SerDes quad
# sits. The left arm holds the column of SRAM pairs and the east partitions,
# the lower arm the port band, the bank row and the north partitions, each
# with 10 um halos. A logic band of width band runs between the SRAMs and the
# partitions in both arms; it is sized so that all instances (cells, SRAMs and
# partitions) fill 52% of the L-shaped core.
set lane_master [[ord::get_db] findMaster lane_east]
set lane_short [expr {[$lane_master getWidth] / double($dbu)}]
set lane_long [expr {[$lane_master getHeight] / double($dbu)}]
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

set halo 10.0
set port_band 10.0
set lane_rows 6.0
set channel 10.0
set utilization 0.52
set setback 1.08
set pair_width [expr {3 * $halo + 2 * $sram_width}]
set notch [expr {2 * $lane_long + $channel}]
set base_width [expr {$pair_width + $lane_short + $setback + $notch}]
set base_height [expr {$port_band + 2 * $halo + $sram_height + $lane_rows + $lane_short + $setback + $notch}]

set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set core_needed [expr {$instance_area / $utilization}]
set sum [expr {$base_width + $base_height}]
set band [expr {(-$sum + sqrt($sum * $sum - 4 * ($base_width * $base_height - $notch * $notch - $core_needed))) / 2}]
set band [expr {max(0.0, ceil($band / 1.08) * 1.08)}]

# edges fall on the site and row grid
proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}
set left_arm [snap [expr {$pair_width + $band + $lane_short + $setback}] 0.054]
set lower_arm [snap [expr {$base_height - $notch + $band}] 0.27]
set width [snap [expr {$left_arm + $notch}] 0.054]
set height [snap [expr {$lower_arm + $notch}] 0.27]
set outline [list 0 0 $width 0 $width $lower_arm $left_arm $lower_arm $left_arm $height 0 $height]
# the core starts one row up, so that the first ground rail lies inside the die
set core [lreplace $outline 1 1 0.27]
set core [lreplace $core 3 3 0.27]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $core
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
puts [format "outline %.2f x %.2f um, notch %.2f um, logic band %.2f um, L-shaped core %.1f um2, instances %.1f um2" \
  $width $height $notch $band [expr {$width * $height - $notch * $notch}] $instance_area]

# nothing may enter the notch
set notch_box [list [um $left_arm] [um $lower_arm] [um $width] [um $height]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch_box
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# partitions
# Each partition's PHY face stands setback um inside a notch edge, the pair
# nearer the inner corner borders the hub, and the channel between a pair is
# 10 um.
proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
set east [instances_of lane_east]
set north [instances_of lane_north]
if {[llength $east] != 2 || [llength $north] != 2} {
  error "expected two partitions of each footprint, found [llength $east] and [llength $north]"
}
lassign $east far_east near_east
lassign $north near_north far_north
# place_macro rounds a partition up onto the 48 nm grid of its pins' tracks, so
# the far pair, flush with the die's top and right edges, is rounded down first.
proc below {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
set east_x [below [expr {$left_arm - $setback - $lane_short}] 0.048]
set north_y [below [expr {$lower_arm - $setback - $lane_short}] 0.048]
place_block $near_east $east_x $lower_arm R0
place_block $far_east $east_x [below [expr {$height - $lane_long}] 0.048] R0
place_block $near_north $left_arm $north_y R0
place_block $far_north [below [expr {$width - $lane_long}] 0.048] $north_y R0
set die [$block getDieArea]
foreach lane [concat $east $north] {
  set box [$lane getBBox]
  if {[$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "[$lane getName] stands past the die's edge"
  }
}

# SRAMs
# Banks stand in mirrored pairs whose pins face a shared channel, where the
# bank registers sit. The replay banks fill the left column (three pairs) and
# the left end of the bank row, around the arbiter beside the hub; the receive
# banks stand under the north partitions, next to the fab_out pins.
set srams [instances_of fakeram_256x128]
set replay {}
set receive {}
foreach sram $srams {
  switch -glob -- [$sram getName] {
    *u_replay_queue* {lappend replay $sram}
    *u_rx_buffer* {lappend receive $sram}
  }
}
if {[llength $replay] != 8 || [llength $receive] != 4} {
  error "expected 8 replay and 4 receive banks, found [llength $replay] and [llength $receive]"
}
set bank_row [expr {$port_band + $halo}]
proc place_pair {pair x y} {
  lassign $pair left right
  place_block $left [expr {$x + $::halo}] $y MY
  place_block $right [expr {$x + 2 * $::halo + $::sram_width}] $y R0
}
set column_rows [list $bank_row [expr {$bank_row + $sram_height + $halo}] [expr {$bank_row + 2 * ($sram_height + $halo)}]]
place_pair [lrange $replay 0 1] $pair_width $bank_row
foreach pair_index {1 2 3} y $column_rows {
  place_pair [lrange $replay [expr {2 * $pair_index}] [expr {2 * $pair_index + 1}]] 0 $y
}
foreach pair_index {0 1} lane [list $near_north $far_north] {
  set lane_center [expr {([lindex [$lane getLocation] 0] / double($dbu)) + $lane_long / 2}]
  place_pair [lrange $receive [expr {2 * $pair_index}] [expr {2 * $pair_index + 1}]] \
    [expr {$lane_center - $pair_width / 2}] $bank_row
}

# rows
# Rows stop 2 um short of every block; the rest of each halo holds the bank
# and partition boundary registers.
cut_rows -halo_width_x 2 -halo_width_y 2

# the channels between partitions carry wires only
proc gap_between {first second} {
  set box {}
  foreach low {xMin yMin} high {xMax yMax} {
    set inner_low [expr {max([$first $low], [$second $low])}]
    set inner_high [expr {min([$first $high], [$second $high])}]
    lappend box [expr {min($inner_low, $inner_high)}] [expr {max($inner_low, $inner_high)}]
  }
  lassign $box x_low x_high y_low y_high
  return [list $x_low $y_low $x_high $y_high]
}
proc remove_rows_in {x_low y_low x_high y_high} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set origin [$box xMin]
    set resume [expr {$origin + int(ceil(($x_high - $origin) / double($site_width))) * $site_width}]
    set pieces [list $origin [expr {min($x_low, [$box xMax])}] [expr {max($resume, $origin)}] [$box xMax]]
    odb::dbRow_destroy $row
    foreach {start end} $pieces suffix {left right} {
      set sites [expr {($end - $start) / $site_width}]
      if {$sites >= 8} {
        odb::dbRow_create $block ${name}_$suffix $site $start $y $orient HORIZONTAL $sites $site_width
      }
    }
  }
}
foreach pair [list $east $north] {
  remove_rows_in {*}[gap_between [[lindex $pair 0] getBBox] [[lindex $pair 1] getBBox]]
}

# port buffer strips
# cut_rows leaves nothing between a partition and the notch edge, so the
# strips get rows of their own, 4 sites clear of the partitions: a column of
# short rows beside the east pair and two rows along the north pair, which run
# on past the corner.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set orient_at {}
foreach row [$block getRows] {
  dict set orient_at [[$row getBBox] yMin] [$row getOrient]
}
proc strip_rows {name x_low x_high y_low y_high} {
  global block site site_width row_height orient_at
  set x_low [expr {int(ceil($x_low / double($site_width))) * $site_width}]
  set sites [expr {($x_high - $x_low) / $site_width}]
  set y [expr {int(ceil($y_low / double($row_height))) * $row_height}]
  set count 0
  for {} {$y + $row_height <= $y_high} {incr y $row_height} {
    if {![dict exists $orient_at $y]} {
      error "strip rows: no row of the core grid at y $y"
    }
    # pieces of channel rows inside the strip give way to the strip's row
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] != $y || [$box xMax] <= $x_low || [$box xMin] >= $x_high} {
        continue
      }
      if {[$box xMin] < $x_low - 8 * $site_width || [$box xMax] > $x_high} {
        error "strip rows: [$row getName] runs across the strip's end"
      }
      odb::dbRow_destroy $row
    }
    odb::dbRow_create $block ${name}_$count $site $x_low $y [dict get $orient_at $y] HORIZONTAL $sites $site_width
    incr count
  }
  return $count
}
set clear [expr {4 * $site_width}]
set east_edge [[$near_east getBBox] xMax]
set north_edge [[$near_north getBBox] yMax]
set east_rows [strip_rows east_strip [expr {$east_edge + $clear}] [um $left_arm] [um $lower_arm] [um $height]]
# The north strip's rows stop a row short of the notch edge, where the notch's
# blockage would take their top rail.
set north_rows [strip_rows north_strip [expr {$east_edge + $clear}] [um $width] [expr {$north_edge + $clear}] \
  [expr {[um $lower_arm] - $row_height}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > [um $lower_arm] - $row_height && [$box yMax] <= [um $lower_arm] && [$box xMax] > $east_edge} {
    odb::dbRow_destroy $row
  }
}
puts "port buffer strips: $east_rows rows beside the east pair, $north_rows along the north pair"

# pins
# PHY ports lie on the notch edges, in line with the partitions' own PHY pins,
# and cross the strip to them through a port buffer (a wire alone for rx_rclk).
foreach lane [concat $east $north] {
  set index [string index [$lane getName] end]
  set is_east [expr {[$lane getMaster] eq $lane_master}]
  foreach iterm [$lane getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(phy_rx_data|phy_tx_data|rx_rclk|rx_rst_n)(.*)$} $pin -> base bit]} {
      continue
    }
    set port [dict get {phy_rx_data phy_rx%s_data phy_tx_data phy_tx%s_data rx_rclk rx_rclk%s rx_rst_n rx_rst%s_n} $base]
    set port [format $port $index]$bit
    set box [$iterm getBBox]
    set pin_width [expr {min([$box dx], [$box dy]) / double($dbu)}]
    set pin_length [expr {max([$box dx], [$box dy]) / double($dbu)}]
    if {$is_east} {
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      place_pin -pin_name $port -layer M4 -location [list [expr {$left_arm - $pin_length / 2}] $y] \
        -pin_size [list $pin_length $pin_width]
    } else {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin -pin_name $port -layer M5 -location [list $x [expr {$lower_arm - $pin_length / 2}]] \
        -pin_size [list $pin_width $pin_length]
    }
  }
}

# core_clk enters below the hub, tx_clk at the notch's inner corner
set hub_center [expr {$left_arm - $lane_short / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $hub_center 0] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$hub_center + 2}] 0] -force_to_die_boundary
# Partitions cover both notch edges at the corner up to M5, so these two ports
# come in on M6 over u_lane1.
place_pin_on_track tx_clk M6 $left_arm [expr {$lower_arm + 1}]
place_pin_on_track tx_rst_n M6 $left_arm [expr {$lower_arm + 3}]

# The pin placer does not follow an L-shaped edge, so the remaining ports are
# spread evenly along their stretch of edge in bus order. Each is snapped to
# the nearest routing track and lies inside the die, since a pin off its
# track has no access for the router (DRT-0422, then DRT-0255).
proc place_pin_row {ports side from to {avoid {}}} {
  set names [lsort -dictionary [lmap port $ports {get_name $port}]]
  set step [expr {($to - $from - 2.0 * [llength $avoid]) / ([llength $names] + 1)}]
  set position $from
  foreach name $names {
    set position [expr {$position + $step}]
    foreach point $avoid {
      if {abs($position - $point) < 1.0} {
        set position [expr {$point + 1.0}]
      }
    }
    switch $side {
      bottom {place_pin -pin_name $name -layer M5 -location [list $position 0] -force_to_die_boundary}
      top {place_pin -pin_name $name -layer M5 -location [list $position $::height] -force_to_die_boundary}
      left {place_pin -pin_name $name -layer M4 -location [list 0 $position] -force_to_die_boundary}
    }
  }
}
set middle [expr {$width / 2}]
place_pin_row [get_ports fab_in_*] bottom 1 $middle [list $hub_center [expr {$hub_center + 2}]]
place_pin_row [get_ports fab_out_*] bottom $middle [expr {$width - 1}]
place_pin_row [get_ports {apb_* pclk presetn}] top 1 [expr {$pair_width - 1}]
place_pin_row [get_ports {scan_* test_mode}] left 1 [expr {$bank_row + $sram_height}]

# taps
# The rows are already cut around the blocks, and the strips must keep theirs.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0

set area [area_summary]
puts [format "utilization %.1f%% of the L-shaped core (cells %.1f um2, blocks %.1f um2)" \
  [expr {100 * ([dict get $area cells] + [dict get $area blocks]) / ($width * $height - $notch * $notch)}] \
  [dict get $area cells] [dict get $area blocks]]
save_stage floorplan
