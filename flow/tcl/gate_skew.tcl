# later clocks for clock gates whose enable misses setup
# A clock gate sits on the tree builder's macro tree and is clocked ahead of
# the registers around it: in the eighth build the replay queue's entry gates
# were clocked about 100 ps before the free register (a fabric port register)
# that launches their enables through some 700 ps of logic, and global routing
# ended at -65.8 ps on those enables. Such a gate takes buffers ahead of its
# clock pin, one a round, while its enable still misses setup and the paths
# launched by the registers behind it keep a margin. The registers behind the
# gate become later by the same delay; the hold repair that follows sees it.
# Unbounded, the step made those registers the latest of the flat tree: on
# the eighth build's placement with the partitions hung after the padding,
# the flat arrivals went from 404.0 to 505.8 ps after the tree to 389.3 to
# 585.6 ps at global routing. A gate is therefore delayed only while its
# latest register stays below the latest register of the clock before the
# step (389.3 to 534.0 ps at global routing, and -334.4 ps of total negative
# slack against -480.3 ps).

proc gate_skew_slack {pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] != 1} {
    error "gate_skew: pin $pin_name not found in the timing graph"
  }
  set value [get_property $pins slack_max]
  if {![string is double -strict $value]} {
    error "gate_skew: no setup slack at $pin_name"
  }
  return $value
}

# worst setup slack (ps) of the paths launched by the registers behind a gate
proc gate_skew_launch_slack {gate} {
  set clock_pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1} {
        lappend clock_pins $pin
      }
    }
  }
  if {[llength $clock_pins] == 0} {
    return 1e9
  }
  set ends [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# the latest clock arrival (ps) at the registers behind a gate, through
# buffers and inverters below it
proc gate_skew_latest_behind {gate} {
  set latest -1e9
  set todo [list [[$gate findITerm GCLK] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend todo [[$inst findITerm Y] getNet]
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1} {
        set value [get_property $pin arrival_max_rise]
        if {[string is double -strict $value]} {
          set latest [expr {max($latest, $value)}]
        }
      }
    }
  }
  return $latest
}

# the latest clock arrival (ps) of the clock's registers
proc gate_skew_window_top {clock} {
  set latest -1e9
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value]} {
      set latest [expr {max($latest, $value)}]
    }
  }
  return $latest
}

# rounds: most buffers a gate takes; margin: setup kept on the launched paths
# (ps); step: the delay counted for one buffer (ps). The registers behind a
# gate stay within the window of the clock's registers: a gate is delayed
# only while its latest register stays below the latest register of the
# clock before the step, so that the flat spread does not grow.
proc delay_late_gates {rounds margin step master_name {clock core_clk}} {
  set window_top [gate_skew_window_top $clock]
  puts [format "gate_skew: %s registers' latest clock arrival %.1f ps" $clock $window_top]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "gate_skew: no master $master_name"
  }
  set total 0
  set touched {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set added 0
    foreach gate [$block getInsts] {
      if {![string match {ICG*} [[$gate getMaster] getName]]} {
        continue
      }
      set name [$gate getName]
      set enable_slack [gate_skew_slack "$name/ENA"]
      if {$enable_slack >= 0} {
        continue
      }
      set launch_slack [gate_skew_launch_slack $gate]
      if {$launch_slack - $step < $margin} {
        continue
      }
      if {[gate_skew_latest_behind $gate] + $step > $window_top} {
        continue
      }
      set index 0
      while {[$block findInst "gate_skew_$index"] ne "NULL" || [$block findNet "gate_skew_net_$index"] ne "NULL"} {
        incr index
      }
      set clk [$gate findITerm CLK]
      set feed [$clk getNet]
      lassign [$gate getLocation] x y
      set buffer [odb::dbInst_create $block $master "gate_skew_$index"]
      set net [odb::dbNet_create $block "gate_skew_net_$index"]
      $net setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      $clk disconnect
      $clk connect $net
      [$buffer findITerm Y] connect $net
      dict incr touched $name
      puts [format "gate_skew: round %d: %s enable at %.1f ps, launched paths at %.1f ps: %s ahead of its clock" \
        $round $name $enable_slack $launch_slack "gate_skew_$index"]
      incr added
    }
    incr total $added
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
  puts "gate_skew: $total buffers ahead of [dict size $touched] clock gates"
  return $total
}
