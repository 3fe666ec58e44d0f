source $::env(FLOW_DIR)/tcl/setup.tcl
load_stage detail_route

# the partitions as they now stand
if {$level eq "calmar_ll"} {
  refresh_block_masters [lmap footprint {lane_east lane_north} {
    file join $::env(FLOW_BUILD_ROOT) $footprint $footprint.lef
  }]
}

# The last setup and hold misses are repaired on the routed database against
# extracted parasitics. Only new and resized cells move, and the nets on their
# pins lose their wires.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_flow_parasitics
set_flow_dont_use
set_flow_derates
read_flow_spef $build/eco_before.spef
report_stage eco_before

set block [ord::get_db_block]
if {$level eq "calmar_ll"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  set_routing_layers -signal M2-M5 -clock M4-M5
}

# where every cell stood, and its master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Only a check that fails is repaired, since every repair costs a route of
# the touched nets.
proc worst_slack_of {delay} {
  set worst 1e6
  foreach view_corner $::corners {
    set scene [expr {[llength $::corners] > 1 ? [list -scenes $view_corner] : {}}]
    foreach path_end [find_timing_paths {*}$scene -path_delay $delay -group_path_count 1 -sort_by_slack] {
      set worst [expr {min($worst, [$path_end slack] * 1e12)}]
    }
  }
  return $worst
}
set setup_failing [expr {[worst_slack_of max] < 0}]
set hold_failing [expr {[worst_slack_of min] < 0}]
puts "eco: setup [expr {$setup_failing ? "fails" : "met"}], hold [expr {$hold_failing ? "fails" : "met"}]"


# nets in the router's own violations
set violations 0
set violating {}
set report [open $build/reports/detail_route_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    foreach source $sources {
      lappend violating [regsub {^net:} $source {}]
    }
  }
}
close $report
puts "eco: $violations router violations left by detailed routing"

# A level may leave its timing misses and router violations to a later pass,
# since every repair here costs two full passes of the router.
if {[info exists ::env(FLOW_ECO_REPAIR)] && !$::env(FLOW_ECO_REPAIR) && ($setup_failing || $hold_failing || $violations > 0)} {
  puts "eco: timing misses and router violations left unrepaired at this level"
  set setup_failing 0
  set hold_failing 0
  set violations 0
  set violating {}
}

# Supply straps that touch an edge pin stop short of it; this needs no routing.
# At the top, the partitions' edge pins count too: a top strap that ends
# under such a pin on its own track leaves the route no way in.
if {$level eq "calmar_ll"} {
  set straps_cut [clear_straps_at_pins 0.08 0.12 1.0]
} else {
  set straps_cut [clear_straps_at_pins]
}

# Output ports driven straight from logic take a port buffer.
set bare [unbuffered_output_ports]
puts "eco: [llength $bare] output ports without a port buffer: [lmap port $bare {$port getName}]"

if {!$setup_failing && !$hold_failing && $violations == 0 && [llength $bare] == 0} {
  save_stage eco
  exit
}

global_route -start_incremental
set core [$block getCoreArea]
foreach port $bare {
  # beside the pin, inside the core; legalisation then finds it a site
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * [$block getDbUnitsPerMicron])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * [$block getDbUnitsPerMicron])}]
  set inst [buffer_output_port $port $x $y]
  puts "eco: [$inst getName] buffers [$port getName]"
}
if {$setup_failing} {
  repair_timing -setup -skip_last_gasp -max_utilization 90
}
if {$hold_failing} {
  unset_dont_use [get_lib_cells HB*_ASAP7_75t_*]
  repair_timing -hold -hold_margin 5 -max_utilization 90 -max_buffer_percent 10
  set_flow_dont_use
}
report_stage eco_repaired

# Only new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# nets of new, resized or moved cells lose their wires
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $violating {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed new, resized or moved cells, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# Global routing gives every net a guide, and the router then routes each net
# with a guide again over its old wires. Only the nets that lost their wires
# keep their guides.
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    $net clearGuides
  }
}
# Two passes of the router (its iterations 0 and 1). It reads the untouched
# nets back with spacing markers on M1 and M2 (577 in lane_north, whose routed
# layout passes sign-off's deck) that it does not mend, since those nets have
# no guides, and every pass over them takes as long as the first. Markers left
# on the rerouted nets are reported, and sign-off's routing and DRC checks
# judge them.
if {$changed > 0 || $violations > 0} {
  detailed_route -droute_end_iter 1 -verbose 1 -output_drc $build/reports/eco_drc.rpt
  set markers 0
  set own 0
  set report [open $build/reports/eco_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        regsub {^net:} $source {} source
        if {[dict exists $touched $source]} {
          incr own
          break
        }
      }
    }
  }
  close $report
  puts "eco: $markers router markers after rerouting, $own on rerouted nets"
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}
save_stage eco
