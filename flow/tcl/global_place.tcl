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
# Each PHY data port and receive reset gets a buffer of its own in the strip
# between the notch edge and its partition. The receive clocks stay a wire.
remove_buffers
if {$level eq "calmar_ll"} {
  foreach port [[ord::get_db_block] getBTerms] {
    if {[regexp {^rx_rclk} [$port getName]]} {
      [$port getNet] setDoNotTouch 1
    }
  }
}
buffer_ports
if {$level eq "calmar_ll"} {
  # supplies first: global_connect passes over cells that are dont_touch
  global_connect
  set port_buffers 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {![regexp {^(phy_|rx_rst)} [$port getName]]} {
      continue
    }
    set iterms [[$port getNet] getITerms]
    if {[llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isCore]} {
      error "PHY port [$port getName] has no buffer of its own"
    }
    [[lindex $iterms 0] getInst] setDoNotTouch 1
    incr port_buffers
  }
  puts "PHY port buffers: $port_buffers"
}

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

# fabric port registers
# The placer draws a fabric port's register toward its fanout, up to 200 um
# from the pin, while the 480 ps input and 445 ps output delays leave the
# port path room for a register beside the pin and little more. Each register
# and the cells between it and its pin move into the port band above the pin;
# detailed placement then finds them sites.
proc port_path {port} {
  set path {}
  set net [$port getNet]
  for {set hop 0} {$hop < 8} {incr hop} {
    set next {}
    if {[$port getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getInst]
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend next [$driver getInst]
      }
    }
    if {[llength $next] != 1} {
      return {}
    }
    set inst [lindex $next 0]
    lappend path $inst
    if {[[$inst getMaster] isSequential]} {
      return $path
    }
    set net {}
    foreach iterm [$inst getITerms] {
      if {[$port getIoType] eq "INPUT" ? [$iterm isOutputSignal] : ([$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          [[$iterm getNet] getSigType] eq "SIGNAL" && [[$iterm getNet] getFirstOutput] ne "NULL")} {
        lappend net [$iterm getNet]
      }
    }
    if {[llength $net] != 1} {
      return {}
    }
    set net [lindex $net 0]
  }
  return {}
}
if {$level eq "calmar_ll"} {
  set moved 0
  set block [ord::get_db_block]
  set band_y [expr {3 * [$block getDbUnitsPerMicron]}]
  foreach port [$block getBTerms] {
    if {![string match fab_* [$port getName]]} {
      continue
    }
    set path [port_path $port]
    if {[llength $path] == 0} {
      error "fabric port [$port getName] meets no single port register"
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach inst $path {
      $inst setLocation $x $band_y
    }
    incr moved
  }
  puts "fabric port registers moved to the port band: $moved"
}
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

check_constraints
check_supplies
save_stage global_place
