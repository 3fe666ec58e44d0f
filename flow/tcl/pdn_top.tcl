source $::env(FLOW_DIR)/tcl/setup.tcl
load_stage floorplan
read_constraints $::env(FLOW_SDC)

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails feed M5 and M6 as in the partitions; M7 to M9 carry the mesh up to the
# bump array, whose pads sit over the M9 straps. M8 and M9 carry no signal, so
# they run at a 12.5 um pitch, which puts two straps of a rail under most 16 um
# pads; at 25 um the SRAM column at the left edge, 30 um from the nearest VSS
# bump, dropped 3% on VSS.
# The port buffer strips between the partitions and the notch edges are fed
# by a pair of M5 straps down the east strip and a pair of M6 straps along the
# north strip, so the M5 and M6 offsets are taken from the strips' rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_box {}
foreach row [$block getRows] {
  if {[regexp {^(east|north)_strip_} [$row getName] -> strip]} {
    set box [$row getBBox]
    if {![dict exists $strip_box $strip]} {
      dict set strip_box $strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $strip_box $strip] x0 y0 x1 y1
    dict set strip_box $strip [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {[dict size $strip_box] != 2} {
  error "pdn: expected an east and a north port buffer strip, found [dict keys $strip_box]"
}
# A pair is centred on its strip's rows and must stay clear of the partition
# and of the notch, low and high.
proc pair_offset {rows_low rows_high low high width spacing pitch origin} {
  set pair [expr {2 * $width + $spacing}]
  set start [expr {round((($rows_low + $rows_high - $pair) / 2.0) * 1000) / 1000.0}]
  if {$start < $low + 0.05 || $start + $pair > $high - 0.05} {
    error "pdn: a strap pair of $pair um at $start um leaves its strip, $low to $high um"
  }
  return [expr {fmod($start - $origin, $pitch)}]
}
set um [expr {1.0 / $dbu}]
lassign [dict get $strip_box east] x0 y0 x1 y1
set m5_offset [pair_offset [expr {$x0 * $um}] [expr {$x1 * $um}] [expr {$x0 * $um}] [expr {$x1 * $um}] \
  0.12 0.072 5.4 [expr {[$core xMin] * $um}]]
lassign [dict get $strip_box north] x0 y0 x1 y1
set m6_offset [pair_offset [expr {$y0 * $um}] [expr {$y1 * $um}] [expr {$y0 * $um - 0.2}] [expr {$y1 * $um + 0.27}] \
  0.288 0.096 5.4 [expr {[$core yMin] * $um}]]
puts [format "pdn: M5 offset %.3f um, M6 offset %.3f um" $m5_offset $m6_offset]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
# single-cut stacks under the straps, as in the partitions
add_pdn_connect -grid top -layers {M2 M5} -max_columns 1
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs take their M4 pins from the M5 straps above them
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

# partitions bring their supplies out on M5 straps, which the M6 straps cross
define_pdn_grid -name partition -macro -cells {lane_east lane_north} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M5 M6}

pdngen

# north strip
# The core grid's M5 straps cross the north strip as short pieces between a
# partition and the notch edge. A piece beside a PHY pin, on the partition's
# face or on the notch edge, would take that pin's track, so it goes with its
# vias; the strip's M6 pair and the other pieces feed the rows.
set m5 [[ord::get_db_tech] findLayer M5]
set phy_pins {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m5 && [regexp {^(phy_|rx_rclk|rx_rst)} [$port getName]]} {
        lappend phy_pins [list [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane_north"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^(phy_|rx_rclk|rx_rst)} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend phy_pins [list [$box xMin] [$box xMax]]
    }
  }
}
lassign [dict get $strip_box north] strip_x0 strip_y0 strip_x1 strip_y1
set reach [expr {round(0.15 * $dbu)}]
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box yMin] < $strip_y0 - 2000 || [$box yMax] > $strip_y1 + 100} {
        continue
      }
      foreach pin $phy_pins {
        lassign $pin pin_x0 pin_x1
        if {$pin_x0 < [$box xMax] + $reach && $pin_x1 > [$box xMin] - $reach} {
          lappend doomed $box
          break
        }
      }
    }
    # the piece goes with every via and landing shape under it
    set under {}
    foreach box $doomed {
      foreach shape [$swire getWires] {
        if {$shape ne $box && [$shape xMin] >= [$box xMin] - 200 && [$shape xMax] <= [$box xMax] + 200 &&
            [$shape yMin] >= [$box yMin] - 200 && [$shape yMax] <= [$box yMax] + 200} {
          dict set under $shape 1
        }
      }
    }
    foreach shape [dict keys $under] {
      odb::dbSBox_destroy $shape
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "pdn: $removed M5 pieces removed beside PHY pins in the north strip"

# edge pins
# The M5 straps run out to the bottom and top edges, and a fabric or APB pin
# that lands on one has no access for the router. Such a pin moves just past
# the strap.
set height [[$block getDieArea] yMax]
set strap_ends {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" &&
          ([$box yMin] <= 1000 || [$box yMax] >= $height - 1000)} {
        lappend strap_ends [list [expr {[$box xMin] - 150}] [expr {[$box xMax] + 150}]]
      }
    }
  }
}
set strap_ends [lsort -integer -index 0 $strap_ends]
set zones {}
foreach strap $strap_ends {
  lassign $strap left right
  if {[llength $zones] && $left <= [lindex $zones end 1]} {
    lset zones end 1 [expr {max($right, [lindex $zones end 1])}]
  } else {
    lappend zones $strap
  }
}
set blocked {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5" || ([$box yMin] > 1000 && [$box yMax] < $height - 1000)} {
        continue
      }
      foreach strap $zones {
        lassign $strap left right
        if {[$box xMax] > $left && [$box xMin] < $right} {
          lappend blocked [list [$port getName] [expr {($right + 100) / 1000.0}] [expr {[$box yMin] < 1000 ? 0 : $height / 1000.0}]]
          break
        }
      }
    }
  }
}
# A moved pin must not land on another edge pin either: it steps along the
# edge until it is 0.2 um clear of every other M5 pin there and off the straps.
set taken {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5" && ([$box yMin] <= 1000 || [$box yMax] >= $height - 1000)} {
        lappend taken [list [$port getName] [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMin] < 1000 ? 0 : 1}]]
      }
    }
  }
}
foreach item $blocked {
  lassign $item name x y
  set side [expr {$y > 0 ? 1 : 0}]
  for {set step 0} {$step < 200} {incr step} {
    set clear 1
    foreach other $taken {
      lassign $other other_name other_x other_side
      if {$other_name ne $name && $other_side == $side && abs($other_x - $x) < 0.2} {
        set clear 0
      }
    }
    foreach strap $zones {
      lassign $strap left right
      if {$x * 1000 > $left && $x * 1000 < $right} {
        set clear 0
      }
    }
    if {$clear} {
      break
    }
    set x [expr {$x + 0.096}]
  }
  if {!$clear} {
    error "pdn: no free place on the edge for $name"
  }
  set index [lsearch -exact -index 0 $taken $name]
  set taken [lreplace $taken $index $index [list $name $x $side]]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
}
puts "pdn: [llength $blocked] edge pins moved off the M5 straps"

# the platform gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage pdn
