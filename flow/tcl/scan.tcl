# ASAP7 has scan twins only for flops without asynchronous reset, so the reset
# synchronizers keep their plain flops and stay off the chains.
proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
      continue
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] ${name}_scan]
    foreach pin {D CLK QN} {
      [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# The clock root of a register, found through clock gates, buffers and inverters.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_input [$cell findITerm CLK]
    if {$clock_input eq "NULL"} {
      if {[llength $inputs] != 1} {
        return ""
      }
      set clock_input [lindex $inputs 0]
    }
    set net [$clock_input getNet]
  }
  return ""
}

# Order a chain by rows of about five microns, in alternating directions.
proc serpentine {flops} {
  set row_height 5000
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

# A hop from one clock gate's branch to another's takes the skew between the
# branches into its hold check. A chain's flops are therefore taken a branch at
# a time, the branches in serpentine order of their centroids and each branch
# in serpentine order of its own, so that a chain leaves each branch once.
proc branch_order {flops} {
  set branches {}
  foreach inst $flops {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  foreach {name members} $branches {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $members]
    lappend keyed [list [expr {$x / $count}] [expr {$y / $count}] $name]
  }
  set row_height 5000
  set ordered {}
  foreach item $keyed {
    lassign $item x y name
    set row [expr {$y / $row_height}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $name]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set chain {}
  foreach item $ordered {
    lappend chain {*}[serpentine [dict get $branches [lindex $item 2]]]
  }
  return $chain
}

# A chain must not end on the first stage of a synchronizer.
proc chain_tail_fix {chain} {
  set last [lindex $chain end]
  if {![string match {*.stage1_q*} [$last getName]]} {
    return $chain
  }
  for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
    set candidate [lindex $chain $i]
    if {![string match {*.stage1_q*} [$candidate getName]]} {
      set chain [lreplace $chain $i $i]
      return [linsert $chain end $candidate]
    }
  }
  error "scan: chain holds only synchronizer first stages"
}

proc remove_tie_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set cell [$driver getInst]
  if {![regexp {^(TIELO|TIEHI|BUF)} [[$cell getMaster] getName]]} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    set inputs [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}}]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    foreach input $inputs {
      if {$input ne "NULL"} {
        remove_tie_driver $input
      }
    }
  }
}

# chains: a list of {clock_port first_chain chain_count}; scan_in[k] feeds chain k
# and chain k ends at scan_out[k].
proc scan_stitch {chains {max_length 1000}} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict lappend domains [clock_root $inst] $inst
    }
  }
  set planned [lmap chain $chains {lindex $chain 0}]
  foreach root [dict keys $domains] {
    if {$root ni $planned} {
      error "scan: [llength [dict get $domains $root]] scan flops on clock root '$root' have no chain"
    }
  }

  set report {}
  foreach chain $chains {
    lassign $chain root first count
    set flops [expr {[dict exists $domains $root] ? [dict get $domains $root] : {}}]
    set keyed [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]
    set flops [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set total [llength $flops]
    for {set k 0} {$k < $count} {incr k} {
      set index [expr {$first + $k}]
      set start [expr {$total * $k / $count}]
      set end [expr {$total * ($k + 1) / $count - 1}]
      set members [chain_tail_fix [branch_order [lrange $flops $start $end]]]
      if {[llength $members] == 0} {
        error "scan: chain $index on $root is empty"
      }
      # An overlong chain is reported, not fatal, so that the rest of the flow
      # can be judged while the register count is being brought down.
      if {[llength $members] > $max_length} {
        puts "WARNING: scan chain $index on $root holds [llength $members] flops, above $max_length"
      }
      set net [[$block findBTerm "scan_in\[$index\]"] getNet]
      foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
      }
      set out [$block findBTerm "scan_out\[$index\]"]
      set old [$out getNet]
      $out disconnect
      $out connect $net
      remove_tie_driver $old
      # The last flop's output also feeds its own logic: the port takes a
      # buffer of its own, as buffer_ports gave the other outputs.
      if {$out in [unbuffered_output_ports]} {
        buffer_output_port $out {*}[[lindex $members end] getLocation]
      }
      lappend report [format "chain %2d  %-10s %5d flops  %s -> %s" $index $root \
        [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
  }
  puts "scan: chains\n[join $report \n]"
  file mkdir $::build/reports
  set file [open $::build/reports/scan_chains.rpt w]
  puts $file [join $report \n]
  close $file
  return $report
}
