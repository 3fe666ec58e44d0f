source $::env(FLOW_DIR)/tcl/setup.tcl
source $::env(FLOW_DIR)/tcl/eco_route.tcl
load_stage detail_route

# the partitions as they now stand
# A partition's master is taken again only where its LEF differs from the one
# in the database: a new master loses the access points that the router found
# on its pins, and the eco's routing does not search for them again.
if {$level eq "calmar_ll"} {
  set changed_lefs {}
  foreach footprint {lane_east lane_north} {
    set lef_file [file join $::env(FLOW_BUILD_ROOT) $footprint $footprint.lef]
    set master [[ord::get_db] findMaster $footprint]
    if {$master eq "NULL" || [master_fingerprint $master] ne [lef_master_fingerprint $lef_file $footprint]} {
      lappend changed_lefs $lef_file
    }
  }
  puts "eco: partition LEFs that differ from the database's masters: [expr {[llength $changed_lefs] ? $changed_lefs : "none"}]"
  if {[llength $changed_lefs]} {
    refresh_block_masters $changed_lefs
  }
}

# upper mesh
# The grid stage now draws M8 and M9 at half the pitch that the first top
# layouts were given; a database built before takes the missing straps and
# their vias here. Only supply nets live above M7, so this needs no routing.
proc fill_upper_mesh {pitch_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pitch [expr {round($pitch_um * [$block getDbUnitsPerMicron])}]
  set die [$block getDieAreaPolygon]
  set added_straps 0
  set added_vias 0
  set ::upper_straps {M8 {} M9 {}}
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
          dict lappend ::upper_straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set straps {M7 {} M8 {} M9 {}}
    set vias {}
    set via_masters {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL" && [regexp {^via([78])_} [$via getName] -> lower]} {
            dict set via_masters $lower $via
            dict set vias [list $lower [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {[dict exists $straps $layer]} {
          dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    # straps at half the old pitch, where none stands yet
    foreach layer {M8 M9} {
      set tech_layer [$tech findLayer $layer]
      set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
      foreach strap [dict get $straps $layer] {
        lassign $strap x0 y0 x1 y1
        if {$horizontal} {
          set candidate [list $x0 [expr {$y0 + $pitch}] $x1 [expr {$y1 + $pitch}]]
        } else {
          set candidate [list [expr {$x0 + $pitch}] $y0 [expr {$x1 + $pitch}] $y1]
        }
        lassign $candidate cx0 cy0 cx1 cy1
        set bounds [$block getDieArea]
        set cx0 [expr {max($cx0, [$bounds xMin])}]
        set cy0 [expr {max($cy0, [$bounds yMin])}]
        set cx1 [expr {min($cx1, [$bounds xMax])}]
        set cy1 [expr {min($cy1, [$bounds yMax])}]
        set candidate [list $cx0 $cy0 $cx1 $cy1]
        if {$cx1 <= $cx0 || $cy1 <= $cy0 || ![inside_die $die $cx0 $cy0 $cx1 $cy1]} {
          continue
        }
        set taken 0
        foreach other [dict get $::upper_straps $layer] {
          lassign $other ox0 oy0 ox1 oy1
          if {$ox0 < $cx1 && $ox1 > $cx0 && $oy0 < $cy1 && $oy1 > $cy0} {
            set taken 1
          }
        }
        if {$taken} {
          continue
        }
        odb::dbSBox_create $swire $tech_layer $cx0 $cy0 $cx1 $cy1 STRIPE
        dict lappend straps $layer $candidate
        dict lappend ::upper_straps $layer $candidate
        incr added_straps
      }
    }

    # vias at every crossing of a rail's straps on neighbouring layers
    foreach {lower upper} {M7 M8 M8 M9} number {7 8} {
      if {![dict exists $via_masters $number]} {
        error "fill_upper_mesh: no via$number on $net_name to copy"
      }
      set via [dict get $via_masters $number]
      foreach bottom [dict get $straps $lower] {
        lassign $bottom bx0 by0 bx1 by1
        foreach top [dict get $straps $upper] {
          lassign $top tx0 ty0 tx1 ty1
          set x0 [expr {max($bx0, $tx0)}]
          set y0 [expr {max($by0, $ty0)}]
          set x1 [expr {min($bx1, $tx1)}]
          set y1 [expr {min($by1, $ty1)}]
          if {$x1 <= $x0 || $y1 <= $y0} {
            continue
          }
          set present 0
          foreach key [dict keys $vias] {
            lassign $key via_number vx0 vy0 vx1 vy1
            if {$via_number == $number && $vx0 < $x1 && $vx1 > $x0 && $vy0 < $y1 && $vy1 > $y0} {
              set present 1
              break
            }
          }
          if {$present} {
            continue
          }
          set box [odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE]
          dict set vias [list $number [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
          incr added_vias
        }
      }
    }
  }
  puts "eco: upper mesh at [format %.1f $pitch_um] um, $added_straps M8 and M9 straps and $added_vias vias added"
}

proc inside_die {polygon x0 y0 x1 y1} {
  set points [$polygon getPoints]
  set xs {}
  set ys {}
  for {set i 0} {$i < [$points size]} {incr i} {
    lappend xs [[$points get $i] getX]
    lappend ys [[$points get $i] getY]
  }
  # an L: the bounding box less the corner notch
  set width [tcl::mathfunc::max {*}$xs]
  set height [tcl::mathfunc::max {*}$ys]
  if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
    return 0
  }
  foreach x $xs y $ys {
    if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
      return [expr {$x1 <= $x || $y1 <= $y}]
    }
  }
  return 1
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
set setup_worst [worst_slack_of max]
set hold_worst [worst_slack_of min]
set setup_failing [expr {$setup_worst < 0}]
set hold_failing [expr {$hold_worst < 0}]
# the kit's slew limit, which sign-off's electrical check also applies
set slew_violations [sta::max_slew_violation_count]
set slew_failing [expr {$slew_violations > 0}]
puts "eco: setup [format %.1f $setup_worst] ps, hold [format %.1f $hold_worst] ps, $slew_violations pins over their slew limit"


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

# signal nets of two or more pins that have no wire
proc unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}

# A level may leave its misses unrepaired (FLOW_ECO_REPAIR=0), or repair
# setup and hold by threshold-voltage swaps alone (FLOW_ECO_REPAIR=vt), which keep each
# cell's footprint and pins, so that no net is routed again: at the top the
# routing of touched nets is not yet fast enough for the flow (see the top's
# make rule).
set repair_mode [expr {[info exists ::env(FLOW_ECO_REPAIR)] ? $::env(FLOW_ECO_REPAIR) : 1}]
# hold by threshold-voltage swaps
# A cell on a failing hold path is taken one flavour slower (SLVT to LVT, LVT
# to RVT), launching register included, where the path's hold slack grows and
# every setup path through the cell keeps the margin at the slow corner, until
# the path has the hold margin: 2 ps, and 18 ps into a partition's pin. A
# partition's fast view holds each input to a scalar constraint, and flat
# timing of the sixth build read u_lane1's core reset register at -0.1 ps
# where the top's timing of the view gave +15.3 ps. The footprint and pins
# stay, so no net is routed again.
proc slower_flavour {master} {
  foreach {from to} {SL L L R} {
    if {[regexp "^(.*)_ASAP7_75t_${from}\$" $master -> base]} {
      return ${base}_ASAP7_75t_$to
    }
  }
  return ""
}

proc scene_args {scene} {
  return [expr {[llength $::corners] > 1 ? [list -scenes $scene] : {}}]
}

proc hold_slack_at {scene pin} {
  set worst 1e6
  foreach path_end [find_timing_paths {*}[scene_args $scene] -path_delay min -to $pin -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}

# the worst setup slack of paths through the cell's outputs or into its inputs
proc setup_slack_around {scene inst} {
  set worst 1e6
  set outputs {}
  set inputs {}
  set sequential 0
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      set sequential 1
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    }
  }
  if {[llength $outputs]} {
    foreach path_end [find_timing_paths {*}[scene_args $scene] -path_delay max -through $outputs -group_path_count 1] {
      set worst [expr {min($worst, [$path_end slack] * 1e12)}]
    }
  }
  if {[llength $inputs] && $sequential} {
    foreach path_end [find_timing_paths {*}[scene_args $scene] -path_delay max -to $inputs -group_path_count 1] {
      set worst [expr {min($worst, [$path_end slack] * 1e12)}]
    }
  }
  return $worst
}

# A cell that drives a clock net (a tree buffer or a clock gate) moves the
# clock of every register below it, which no setup search through the cell
# sees. Such a cell is swapped for hold only where the paths launched by the
# registers below it keep the setup margin and the paths into them the hold
# margin (or, where they miss already, get no worse).
proc clock_network_cell {cell} {
  set inst [sta::sta_to_db_inst $cell]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# clock pins and data inputs of the sinks below a clock cell
proc clock_cell_sinks {cell} {
  set clock_pins {}
  set data_pins {}
  set todo {}
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend todo [$iterm getNet]
    }
  }
  set seen 0
  while {[llength $todo] && $seen < 10000} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    incr seen
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
        continue
      }
      lappend clock_pins {*}[get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && $other ne $iterm && [$other getNet] ne "NULL"} {
          lappend data_pins {*}[get_pins -quiet "[$inst getName]/[[$other getMTerm] getName]"]
        }
      }
    }
  }
  return [list $clock_pins $data_pins]
}

# worst setup of the paths launched below a clock cell, worst hold into it
proc clock_cell_margins {setup_scene hold_scene sinks} {
  lassign $sinks clock_pins data_pins
  set setup 1e6
  set hold 1e6
  if {[llength $clock_pins]} {
    foreach path_end [find_timing_paths {*}[scene_args $setup_scene] -path_delay max -from $clock_pins -group_path_count 1] {
      set setup [expr {min($setup, [$path_end slack] * 1e12)}]
    }
  }
  if {[llength $data_pins]} {
    foreach path_end [find_timing_paths {*}[scene_args $hold_scene] -path_delay min -to $data_pins -group_path_count 1] {
      set hold [expr {min($hold, [$path_end slack] * 1e12)}]
    }
  }
  return [list $setup $hold]
}

proc repair_hold_by_vt {hold_scene setup_scene setup_margin_ps hold_margin_ps partition_margin_ps partitions} {
  set swaps 0
  for {set round 1} {$round <= 10} {incr round} {
    # path ends live only until the next search: take the pins first
    set ends {}
    set partition_pins [get_pins -quiet -of_objects \
      [get_cells -quiet -filter "[join [lmap name $partitions {string cat "ref_name == $name"}] { || }]"] -filter "direction == input"]
    set searches [list [list {} $hold_margin_ps]]
    if {[llength $partition_pins]} {
      lappend searches [list [list -to $partition_pins] $partition_margin_ps]
    }
    foreach search $searches {
      lassign $search to margin
      foreach path_end [find_timing_paths {*}[scene_args $hold_scene] -path_delay min {*}$to -slack_max $margin \
                          -group_path_count 1000 -endpoint_path_count 1] {
        set cells {}
        foreach pin [[$path_end path] pins] {
          if {![get_property $pin is_port]} {
            set cell [get_cells -of_objects $pin]
            if {[lsearch -exact $cells $cell] < 0} {
              lappend cells $cell
            }
          }
        }
        set end_pin [$path_end pin]
        set end_margin $hold_margin_ps
        if {![get_property $end_pin is_port] &&
            [get_property [get_cells -of_objects $end_pin] ref_name] in $partitions} {
          set end_margin $partition_margin_ps
        }
        if {[$path_end slack] * 1e12 < $end_margin} {
          lappend ends [list $end_pin [expr {[$path_end slack] * 1e12}] $cells $end_margin]
        }
      }
    }
    if {![llength $ends]} {
      break
    }
    set progress 0
    foreach end $ends {
      lassign $end end_pin slack cells margin
      set slack [hold_slack_at $hold_scene $end_pin]
      set end_cell [get_cells -of_objects $end_pin]
      foreach cell $cells {
        if {$slack >= $margin} {
          break
        }
        if {$cell eq $end_cell} {
          continue
        }
        set old [get_property $cell ref_name]
        set new [slower_flavour $old]
        if {$new eq "" || [llength [get_lib_cells -quiet */$new]] == 0} {
          continue
        }
        set clock_cell [clock_network_cell $cell]
        if {$clock_cell} {
          set sinks [clock_cell_sinks $cell]
          lassign [clock_cell_margins $setup_scene $hold_scene $sinks] setup_before hold_before
        }
        replace_cell $cell [lindex [get_lib_cells */$new] 0]
        set new_slack [hold_slack_at $hold_scene $end_pin]
        if {$clock_cell} {
          lassign [clock_cell_margins $setup_scene $hold_scene $sinks] setup hold_after
          set keeps [expr {$setup >= min($setup_margin_ps, $setup_before) &&
                           $hold_after >= min($hold_margin_ps, $hold_before)}]
        } else {
          set setup [setup_slack_around $setup_scene $cell]
          set keeps [expr {$setup >= $setup_margin_ps}]
        }
        if {$new_slack > $slack + 0.05 && $keeps} {
          puts [format "eco: hold at %s from %.1f to %.1f ps: %s from %s to %s (setup through it %.1f ps)" \
            [get_full_name $end_pin] $slack $new_slack [get_full_name $cell] $old $new $setup]
          set slack $new_slack
          incr swaps
          set progress 1
        } else {
          replace_cell $cell [lindex [get_lib_cells */$old] 0]
        }
      }
    }
    if {!$progress} {
      break
    }
  }
  return $swaps
}

if {$repair_mode eq "vt"} {
  # The port registers' spread is judged even where setup and hold pass.
  if {1} {
    # The resizer reports each swap to the global router, which needs its
    # incremental mode for that, and the router then destroys the detailed
    # wire of every net on a swapped cell (167 nets for 54 swaps on the sixth
    # top build). The wires are therefore detached while the repair runs,
    # which times from the extracted parasitics, and attached again after it.
    set unwired_before [unwired_nets]
    set detached {}
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {![$net isSpecial] && $wire ne "NULL"} {
        $wire detach
        lappend detached [list $net $wire]
      }
    }
    global_route -start_incremental
    # A cell of a family that the flow keeps out of use (the hold repair's
    # HB delay cells) has no allowed twin of another threshold, and the
    # swap then took a cell of another family (HB4xp67 to BUFx4 on the
    # seventh build): such cells are held out of the setup swaps.
    set held [get_cells -quiet -filter "ref_name =~ *x1p*_ASAP7* || ref_name =~ *xp*_ASAP7* || ref_name =~ DFFHQx4_ASAP7*"]
    if {[llength $held]} {
      set_dont_touch $held
    }
    puts "eco: [llength $held] cells of families out of use held out of the setup swaps"
    if {$setup_failing} {
      repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_last_gasp -max_utilization 90
    }
    if {[llength $held]} {
      unset_dont_touch $held
    }
    if {$hold_failing} {
      set hold_swaps [repair_hold_by_vt fast slow 5 2 18 {lane_east lane_north}]
      puts "eco: hold repaired by $hold_swaps threshold-voltage swaps"
    }
    # port registers near their clock's mean arrival (flow/tcl/port_skew_vt.tcl):
    # sign-off's bound is 5% of the period and at least 30 ps; 6 ps are kept
    # under it, and a clock cell above more than 100 registers is left alone
    source $::env(FLOW_DIR)/tcl/port_skew_vt.tcl
    set skew_swaps 0
    foreach clock_port {core_clk tx_clk pclk} {
      set bound [expr {max(0.05 * [get_property [get_clocks $clock_port] period], 30.0)}]
      incr skew_swaps [balance_port_skew_by_vt $clock_port slow fast $bound 6 100 40 5 2]
    }
    puts "eco: port skew narrowed by $skew_swaps threshold-voltage swaps"
    # setup margin into the partitions' pins, which their scalar views do not
    # keep (flow/tcl/partition_setup_vt.tcl): 60 ps at the slow corner, the
    # hold through each swapped cell kept at the 18 ps of a partition's pin
    source $::env(FLOW_DIR)/tcl/partition_setup_vt.tcl
    set partition_swaps [partition_setup_margin_by_vt {lane_east lane_north} slow fast 60 18 60]
    puts "eco: setup into the partitions' pins widened by $partition_swaps threshold-voltage swaps"
    foreach pair $detached {
      lassign $pair net wire
      if {[$net getWire] ne "NULL"} {
        error "eco: [$net getName] took a new wire during the threshold swaps"
      }
      $wire attach $net
    }
    if {[unwired_nets] != $unwired_before} {
      error "eco: the threshold swaps left [expr {[unwired_nets] - $unwired_before}] more nets without a wire"
    }
    set swaps 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [$inst getMaster]
      if {![dict exists $before $name]} {
        error "eco: the threshold swaps added [$name]"
      }
      lassign [dict get $before $name] location old_master
      if {$old_master eq [$master getName]} {
        continue
      }
      set old [[ord::get_db] findMaster $old_master]
      if {[regsub {_ASAP7_75t_(L|R|SL)$} $old_master {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}] ||
          [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] ||
          $location ne [$inst getLocation]} {
        error "eco: $name went from $old_master to [$master getName], which is more than a threshold swap"
      }
      incr swaps
    }
    puts "eco: $swaps cells changed threshold voltage in all"
    report_stage eco_threshold_swaps
  }
  if {[worst_slack_of min] < 0 || [sta::max_slew_violation_count] > 0 || $violations > 0} {
    puts "eco: [sta::max_slew_violation_count] slew misses, hold [format %.1f [worst_slack_of min]] ps and $violations router misses left unrepaired at this level"
  }
  set setup_failing 0
  set hold_failing 0
  set slew_failing 0
  set violations 0
  set violating {}
} elseif {!$repair_mode && ($setup_failing || $hold_failing || $slew_failing || $violations > 0)} {
  puts "eco: timing, slew and router misses left unrepaired at this level"
  set setup_failing 0
  set hold_failing 0
  set slew_failing 0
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

if {$level eq "calmar_ll"} {
  fill_upper_mesh 12.5
}

# Output ports driven straight from logic take a port buffer.
set bare [unbuffered_output_ports]
puts "eco: [llength $bare] output ports without a port buffer: [lmap port $bare {$port getName}]"

if {!$setup_failing && !$hold_failing && !$slew_failing && $violations == 0 && [llength $bare] == 0} {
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
# The repairs time new and changed nets from placement estimates, so they
# keep a margin against the extraction that follows.
if {$slew_failing} {
  repair_design -slew_margin 10 -max_utilization 90
}
if {$setup_failing} {
  repair_timing -setup -setup_margin 10 -skip_last_gasp -max_utilization 90
}
if {$hold_failing} {
  unset_dont_use [get_lib_cells HB*_ASAP7_75t_*]
  repair_timing -hold -hold_margin 10 -max_utilization 90 -max_buffer_percent 10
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

# Only the touched nets are routed: every other net is held as fixed wiring
# while the router runs (flow/tcl/eco_route.tcl). Pin access runs first, while
# every net is still regular, and gives the new cells their access points;
# the router then reads them from the database, since its own pin access
# ends in a crash of its writer on the held nets' pins.
if {$changed > 0 || $violations > 0} {
  set started [clock seconds]
  pin_access
  puts "eco: pin access took [expr {[clock seconds] - $started}] s"
  set held [hold_untouched_nets $touched]
  set started [clock seconds]
  detailed_route -no_pin_access -verbose 1 -output_drc $build/reports/eco_drc.rpt
  puts "eco: detailed routing of [dict size $touched] nets took [expr {[clock seconds] - $started}] s"
  release_held_nets $held
  set markers 0
  set report [open $build/reports/eco_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
  puts "eco: $markers router markers after rerouting"
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}
save_stage eco
