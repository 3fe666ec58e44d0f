# port registers' clock arrivals by threshold swaps on their clock paths
# Sign-off holds the registers on port paths within 5% of the period (44.4 ps)
# of the mean clock arrival of all the clock's registers, at every corner. They include the fabric port
# registers and the first and last flop of every scan chain, and the tree
# stage balances them only as part of all the sinks: the seventh build's run
# read 51.9 ps at SS on the last flop of one chain. On the routed database a
# clock cell on the way from the port to the register furthest from the mean
# is taken one threshold faster (a late register) or slower (an early one),
# nearest cell first, where that brings the register nearer the mean, takes
# no register further out than the widest before, and every path below the
# cell keeps its margins. The footprint and pins stay, so no net is routed
# again. The eco stage (flow/tcl/eco.tcl) sources this file and supplies
# clock_cell_sinks, scene_args, slower_flavour and the extracted parasitics.

set ::port_skew_verbose [expr {[info exists ::env(FLOW_PORT_SKEW_VERBOSE)] && $::env(FLOW_PORT_SKEW_VERBOSE)}]

proc faster_flavour {master} {
  foreach {from to} {R L L SL} {
    if {[regexp "^(.*)_ASAP7_75t_${from}\$" $master -> base]} {
      return ${base}_ASAP7_75t_$to
    }
  }
  return ""
}

# the registers on port paths, as dbInsts: the endpoints of paths from the
# data inputs and the startpoints of paths to the outputs. Scan enable and
# test mode are constants in the functional mode, and the resets are
# crossings with bounds of their own, so their paths are left out.
proc port_skew_registers {} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in {scan_en test_mode presetn} || [string match {*rst*_n} $name]} {
      continue
    }
    lappend inputs $port
  }
  set pins {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins [$path_end pin]
  }
  foreach path_end [find_timing_paths -to [get_ports -filter "direction == output"] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [[[$path_end path] start_path] pin]
  }
  set registers {}
  foreach pin $pins {
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst $cells]
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(DFF|SDF)} [$master getName]]} {
      continue
    }
    dict set registers [$inst getName] $inst
  }
  return [dict values $registers]
}

# the clock arrival at a register (the latest over the loaded corners, which
# is the slow corner's)
proc port_skew_arrival {inst} {
  set pins [get_pins -quiet "[$inst getName]/CLK"]
  if {[llength $pins] != 1} {
    error "port_skew: no clock pin on [$inst getName]"
  }
  set value [get_property $pins arrival_max_rise]
  if {![string is double -strict $value]} {
    error "port_skew: no clock arrival at [$inst getName]/CLK"
  }
  return $value
}

# the clock port that a register's clock comes from, "" if none
proc port_skew_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match {ICG*} $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the mean clock arrival over every register of the clock, from which
# sign-off counts the port registers' skew and the port budgets
proc port_skew_clock_mean {clock_port} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock_port -edge_triggered] -filter "name == CLK"] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value]} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {$count == 0} {
    error "port_skew: no register of $clock_port has a clock arrival"
  }
  return [expr {$sum / $count}]
}

# {mean, worst deviation, register of the worst deviation, its arrival}
proc port_skew_spread {registers clock_port} {
  set values {}
  foreach inst $registers {
    lappend values [list [port_skew_arrival $inst] $inst]
  }
  set mean [port_skew_clock_mean $clock_port]
  set worst -1.0
  set worst_inst ""
  set worst_arrival 0.0
  foreach value $values {
    lassign $value arrival inst
    if {abs($arrival - $mean) > $worst} {
      set worst [expr {abs($arrival - $mean)}]
      set worst_inst $inst
      set worst_arrival $arrival
    }
  }
  return [list $mean $worst $worst_inst $worst_arrival]
}

# the clock cells from a register up to its clock port, nearest first
proc port_skew_clock_path {inst} {
  set cells {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match {ICG*} $master]} {
      lappend cells $cell
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      lappend cells $cell
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return $cells
}

# the four margins of the registers below a clock cell: setup and hold of the
# paths that they launch and of the paths into them
proc port_skew_margins {setup_scene hold_scene sinks} {
  lassign $sinks clock_pins data_pins
  set margins {}
  foreach {delay scene from_to pins} [list max $setup_scene -from $clock_pins max $setup_scene -to $data_pins \
                                         min $hold_scene -from $clock_pins min $hold_scene -to $data_pins] {
    set worst 1e6
    if {[llength $pins]} {
      foreach path_end [find_timing_paths {*}[scene_args $scene] -path_delay $delay $from_to $pins -group_path_count 1] {
        set worst [expr {min($worst, [$path_end slack] * 1e12)}]
      }
    }
    lappend margins $worst
  }
  return $margins
}

# bound_ps: sign-off's limit; keep_ps: kept under it; max_sinks: a cell with
# more registers below it is left alone; setup_margin_ps, hold_margin_ps: the
# margins that the paths below a swapped cell keep (or, where they miss
# already, get no worse)
proc balance_port_skew_by_vt {clock_port setup_scene hold_scene bound_ps keep_ps max_sinks max_swaps setup_margin_ps hold_margin_ps} {
  set registers {}
  foreach inst [port_skew_registers] {
    if {[port_skew_clock_port $inst] eq $clock_port} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "port_skew: no register on a port path of $clock_port"
  }
  lassign [port_skew_spread $registers $clock_port] mean worst worst_inst worst_arrival
  puts [format "port_skew: %s: %d port registers, registers' mean %.1f ps, widest %.1f ps from it (%s)" \
    $clock_port [llength $registers] $mean $worst [$worst_inst getName]]
  set swaps 0
  set tried {}
  while {$swaps < $max_swaps && $worst > $bound_ps - $keep_ps} {
    set late [expr {$worst_arrival > $mean}]
    set accepted 0
    foreach cell [port_skew_clock_path $worst_inst] {
      set key "[$cell getName] $late"
      if {[dict exists $tried $key]} {
        continue
      }
      dict set tried $key 1
      set old [[$cell getMaster] getName]
      set new [expr {$late ? [faster_flavour $old] : [slower_flavour $old]}]
      if {$new eq "" || [llength [get_lib_cells -quiet */$new]] == 0} {
        continue
      }
      set sta_cell [get_cells [$cell getName]]
      set sinks [clock_cell_sinks $sta_cell]
      if {[llength [lindex $sinks 0]] > $max_sinks} {
        if {$::port_skew_verbose} {
          puts "port_skew:   [$cell getName] $old: [llength [lindex $sinks 0]] registers below, left alone"
        }
        continue
      }
      set before [port_skew_margins $setup_scene $hold_scene $sinks]
      replace_cell $sta_cell [lindex [get_lib_cells */$new] 0]
      lassign [port_skew_spread $registers $clock_port] new_mean new_worst new_inst new_arrival
      set own [expr {abs([port_skew_arrival $worst_inst] - $new_mean)}]
      set after [port_skew_margins $setup_scene $hold_scene $sinks]
      set keeps 1
      foreach b $before a $after margin [list $setup_margin_ps $setup_margin_ps $hold_margin_ps $hold_margin_ps] {
        if {$a < min($margin, $b)} {
          set keeps 0
        }
      }
      # The register comes nearer the mean and no register goes further out
      # than the widest before; where two lie equally far, the next round
      # takes the other.
      if {$keeps && $own < $worst - 0.5 && $new_worst <= $worst + 0.01} {
        puts [format "port_skew: %s at %.1f ps, mean %.1f: %s from %s to %s (%d registers below); widest now %.1f ps" \
          [$worst_inst getName] $worst_arrival $mean [$cell getName] $old $new [llength [lindex $sinks 0]] $new_worst]
        incr swaps
        set accepted 1
        set mean $new_mean
        set worst $new_worst
        set worst_inst $new_inst
        set worst_arrival $new_arrival
        break
      }
      if {$::port_skew_verbose} {
        puts [format "port_skew:   %s %s to %s: widest %.1f, margins %s before, %s after" [$cell getName] $old $new \
          $new_worst [lmap v $before {format %.1f $v}] [lmap v $after {format %.1f $v}]]
      }
      replace_cell $sta_cell [lindex [get_lib_cells */$old] 0]
    }
    if {!$accepted} {
      puts [format "port_skew: %s at %.1f ps, mean %.1f: no swap on its clock path narrows the spread within the margins" \
        [$worst_inst getName] $worst_arrival $mean]
      break
    }
  }
  puts [format "port_skew: %s: %d threshold swaps; widest %.1f ps from the mean of %.1f ps (%s)" \
    $clock_port $swaps $worst $mean [$worst_inst getName]]
  return $swaps
}
