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
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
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

# edge pins
# The M5 straps run out to the bottom and top edges, and a fabric or APB pin
# that lands on one has no access for the router. Such a pin moves just past
# the strap.
set block [ord::get_db_block]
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
foreach item $blocked {
  lassign $item name x y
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
