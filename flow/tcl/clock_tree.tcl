# Clock tree procedures
#
# Trimming the tree builder's delay buffers
#
# The tree builder balances the free registers against its "macro" sinks (the
# partitions' clock pins and the clock gates) by strings of delay buffers
# (delaybuf_*). It overshoots: it pads the free registers for the partitions'
# whole internal latency and then pads the gates' branches to that again, so
# that every register of the top comes out late. These procedures walk the
# built tree from the clock port, take each sink's flat arrival (a register's
# or SRAM's clock pin; a partition's pin plus the max_clock_tree_path of its
# timing view), and take out delay buffers from the root down wherever every
# sink below them stays later than the skew floor. Only delay buffers are
# removed; the tree builder's own levels and leaf buffers stay.

# max_clock_tree_path (rise) of a pin in a Liberty file, in the file's units
proc liberty_clock_tree_path {lib_file pin_name} {
  set fh [open $lib_file r]
  set text [read $fh]
  close $fh
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "clock_trim: pin $pin_name not found in $lib_file"
  }
  set text [string range $text $start end]
  set at [string first "max_clock_tree_path" $text]
  if {$at < 0} {
    error "clock_trim: pin $pin_name has no max_clock_tree_path in $lib_file"
  }
  if {![regexp {cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} [string range $text $at end] -> value]} {
    error "clock_trim: no cell_rise value for $pin_name in $lib_file"
  }
  return $value
}

proc clock_trim_arrival {inst_name mterm_name} {
  set pins [get_pins -quiet "$inst_name/$mterm_name"]
  if {[llength $pins] != 1} {
    error "clock_trim: pin $inst_name/$mterm_name not found in the timing graph"
  }
  set value [get_property $pins arrival_max_rise]
  if {![string is double -strict $value]} {
    error "clock_trim: no arrival at $inst_name/$mterm_name"
  }
  return $value
}

# The tree below a net, as a list of nodes:
#   {buffer inst in_arrival out_arrival child_nodes}  a buffer or inverter
#   {gate   inst child_nodes}                         a clock gate
#   {sink   name arrival}                             flat arrival
proc clock_trim_walk {net block_latency depth} {
  if {$depth > 64} {
    error "clock_trim: tree deeper than 64 levels at [$net getName]"
  }
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin_name [[$iterm getMTerm] getName]
    set name [$inst getName]
    # the tree builder's dummy loads carry no clock
    if {[string match {clkload*} $name]} {
      continue
    }
    if {[$master isBlock]} {
      if {![dict exists $block_latency $master_name $pin_name]} {
        lappend nodes [list sink "$name/$pin_name" [clock_trim_arrival $name $pin_name]]
        continue
      }
      set arrival [expr {[clock_trim_arrival $name $pin_name] + [dict get $block_latency $master_name $pin_name]}]
      lappend nodes [list sink "$name/$pin_name" $arrival]
      continue
    }
    if {[string match {BUF*} $master_name] || [string match {INV*} $master_name]} {
      set out [$inst findITerm Y]
      set out_net [$out getNet]
      set children {}
      if {$out_net ne "NULL"} {
        set children [clock_trim_walk $out_net $block_latency [expr {$depth + 1}]]
      }
      lappend nodes [list buffer $inst [clock_trim_arrival $name A] [clock_trim_arrival $name Y] $children]
      continue
    }
    if {[string match {ICG*} $master_name] && $pin_name eq "CLK"} {
      set out_net [[$inst findITerm GCLK] getNet]
      set children {}
      if {$out_net ne "NULL"} {
        set children [clock_trim_walk $out_net $block_latency [expr {$depth + 1}]]
      }
      lappend nodes [list gate $inst $children]
      continue
    }
    lappend nodes [list sink "$name/$pin_name" [clock_trim_arrival $name $pin_name]]
  }
  return $nodes
}

# latest and earliest flat arrival below a node list, and the delay that the
# delay buffers on the way add (the most that trimming can take out)
proc clock_trim_bounds {nodes} {
  set latest -1e9
  set earliest 1e9
  set floor -1e9
  set floor_sink ""
  foreach node $nodes {
    switch [lindex $node 0] {
      sink {
        set arrival [lindex $node 2]
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
        if {$arrival > $floor} {
          set floor $arrival
          set floor_sink [lindex $node 1]
        }
      }
      gate {
        lassign [clock_trim_bounds [lindex $node 2]] l e f s
        set latest [expr {max($latest, $l)}]
        set earliest [expr {min($earliest, $e)}]
        if {$f > $floor} {
          set floor $f
          set floor_sink $s
        }
      }
      buffer {
        lassign $node - inst in_arrival out_arrival children
        lassign [clock_trim_bounds $children] l e f s
        if {[string match {delaybuf_*} [$inst getName]]} {
          set f [expr {$f - ($out_arrival - $in_arrival)}]
        }
        set latest [expr {max($latest, $l)}]
        set earliest [expr {min($earliest, $e)}]
        if {$f > $floor} {
          set floor $f
          set floor_sink $s
        }
      }
    }
  }
  return [list $latest $earliest $floor $floor_sink]
}

# choose the delay buffers to take out, from the root down
proc clock_trim_select {nodes target low shift} {
  set selected {}
  foreach node $nodes {
    switch [lindex $node 0] {
      gate {
        lappend selected {*}[clock_trim_select [lindex $node 2] $target $low $shift]
      }
      buffer {
        lassign $node - inst in_arrival out_arrival children
        set below $shift
        if {[string match {delaybuf_*} [$inst getName]]} {
          lassign [clock_trim_bounds $children] latest earliest
          set delay [expr {$out_arrival - $in_arrival}]
          # A branch that comes out early is padded afterwards, so only the
          # latest sink below decides.
          if {$latest - $shift > $target} {
            lappend selected $inst
            set below [expr {$shift + $delay}]
          }
        }
        lappend selected {*}[clock_trim_select $children $target $low $below]
      }
    }
  }
  return $selected
}

# take a buffer out: its loads move to its input net
proc clock_trim_remove {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  foreach bterm [$out_net getBTerms] {
    error "clock_trim: [$inst getName] drives the port [$bterm getName]"
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# one round on one clock; returns the number of buffers taken out
#   port         the clock's input port
#   block_latency dict master -> pin -> internal latency of a partition view
#   skew         the widest spread that trimming may leave
#   margin       kept above the latest sink that trimming cannot bring earlier
proc trim_clock_delays {port block_latency skew margin} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set tree [clock_trim_walk $net $block_latency 0]
  lassign [clock_trim_bounds $tree] latest earliest floor floor_sink
  set target [expr {$floor + $margin}]
  set low [expr {$target - $skew}]
  set selected [clock_trim_select $tree $target $low 0.0]
  puts [format "clock_trim: %s sinks %.1f to %.1f ps, floor %.1f (%s), target %.1f, taking out %d delay buffers" \
    $port $earliest $latest $floor $floor_sink $target [llength $selected]]
  foreach inst $selected {
    clock_trim_remove $inst
  }
  return [llength $selected]
}

# flat arrivals of one clock, for the stage's log
proc report_clock_flat {port block_latency} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  lassign [clock_trim_bounds [clock_trim_walk $net $block_latency 0]] latest earliest floor
  puts [format "clock_trim: %s flat arrivals %.1f to %.1f ps (spread %.1f), latest without delay buffers %.1f" \
    $port $earliest $latest [expr {$latest - $earliest}] $floor]
}

# SRAM clock pins
# The tree builder puts SRAMs on its macro tree with the partitions and the
# clock gates, which clocks them well ahead of the registers around them, so
# their pins are taken off before the tree and hung on a leaf of the register
# tree afterwards. The SRAMs' clock is the free core clock: a leaf behind a
# clock gate would stop the bank whenever that gate is off, so only leaves
# that reach the port through buffers alone are taken.

# whether a clock net reaches the port through buffers and inverters alone
proc clock_net_is_free {net port} {
  set seen 0
  while {$net ne "NULL" && $seen < 128} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![string match {BUF*} $master_name] && ![string match {INV*} $master_name]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    incr seen
  }
  return 0
}

# Hang each SRAM clock pin (a disconnected dbITerm) on the leaf net of the
# nearest free register of the clock. Where that register lies more than
# max_distance (DBU) away, the SRAM gets a BUFx8 of its own beside its clock
# pin, fed from the net that feeds that leaf buffer (or the level above it,
# with feed_levels 2). With share 0 every SRAM gets a buffer of its own, a
# near one fed beside the leaf buffer: an SRAM clock pin loads 25 fF, and two
# of them on a register leaf gave its registers 72 ps of clock slew at TT in
# the sixth build, against 60. Returns the new buffers.
proc hang_sram_clocks {pins clock port max_distance {feed_levels 1} {share 1}} {
  set block [ord::get_db_block]
  set free {}
  set leaves {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $free $name]} {
      dict set free $name [clock_net_is_free $net $port]
    }
    if {[dict get $free $name]} {
      lappend leaves [list {*}[[$iterm getInst] getLocation] $net]
    }
  }
  if {[llength $leaves] == 0} {
    error "clock_tree: no free $clock leaf to hang the SRAMs on"
  }
  set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set buffers {}
  foreach pin $pins {
    set box [$pin getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best {}
    set best_distance 1e18
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y net
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set name [[$pin getInst] getName]
    if {$share && $best_distance <= $max_distance} {
      $pin connect $best
      puts "clock_tree: $name clocked from [$best getName], [expr {$best_distance / 1000.0}] um away"
      continue
    }
    # With feed_levels 2 a far SRAM is fed a level above that leaf's own feed,
    # since its buffer sits further from it than the leaf buffer does.
    set feed [[[$best getFirstOutput] getInst] findITerm A]
    if {$feed_levels > 1 && $best_distance > $max_distance} {
      set upper [[$feed getNet] getFirstOutput]
      if {$upper ne "NULL" && [string match {BUF*} [[[$upper getInst] getMaster] getName]] &&
          [[[$upper getInst] findITerm A] getNet] ne "NULL" &&
          [clock_net_is_free [[[$upper getInst] findITerm A] getNet] $port]} {
        set feed [[$upper getInst] findITerm A]
      }
    }
    set index 0
    while {[$block findInst "clkbuf_sram_$index"] ne "NULL" || [$block findNet "clknet_sram_$index"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sram_$index"]
    set net [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    set macro [[$pin getInst] getBBox]
    set side [expr {$x - [$macro xMin] < [$macro xMax] - $x ? -2000 : 2000}]
    $buffer setLocation [expr {$x + $side}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$feed getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lappend buffers $buffer
    puts "clock_tree: $name clocked from its own leaf buffer on [[$feed getNet] getName]"
  }
  return $buffers
}

# Move every SRAM clock pin that a clock gate feeds back onto a free leaf.
# Returns the number of pins moved.
proc mend_sram_clocks {sram_master clock port max_distance {share 1}} {
  set block [ord::get_db_block]
  set moved {}
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    incr count
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net ne "NULL" && [clock_net_is_free $net $port]} {
      continue
    }
    puts "clock_tree: [$inst getName] is clocked from [expr {$net eq "NULL" ? "nothing" : [$net getName]}], behind a clock gate"
    $pin disconnect
    lappend moved $pin
    # a leaf buffer that fed only this pin goes with it
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match {clkbuf_sram_*} [[$driver getInst] getName]]} {
        puts "clock_tree: [[$driver getInst] getName] removed with it"
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
      }
    }
  }
  puts "clock_tree: [llength $moved] of $count SRAM clock pins to move"
  if {[llength $moved] > 0} {
    hang_sram_clocks $moved $clock $port $max_distance 1 $share
  }
  return [llength $moved]
}

# Padding the early sinks
# Trimming only takes delay out. Sinks still earlier than the latest sink less
# the skew budget get a buffer in front of them, one round at a time, grouped
# by the net that clocks them, so that a partition's clock pin or a short
# branch under a clock gate comes up to the rest.

proc clock_pad_collect {nodes net low} {
  set groups {}
  foreach node $nodes {
    switch [lindex $node 0] {
      sink {
        lassign $node - name arrival
        if {$arrival < $low} {
          dict lappend groups [$net getName] [list $name $arrival]
        }
      }
      gate {
        set inst [lindex $node 1]
        set groups [dict merge $groups [clock_pad_collect [lindex $node 2] [[$inst findITerm GCLK] getNet] $low]]
      }
      buffer {
        set inst [lindex $node 1]
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net ne "NULL"} {
          set groups [dict merge $groups [clock_pad_collect [lindex $node 4] $out_net $low]]
        }
      }
    }
  }
  return $groups
}

# one round on one clock; returns the number of buffers put in
proc pad_clock_sinks {port block_latency skew} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set tree [clock_trim_walk $net $block_latency 0]
  lassign [clock_trim_bounds $tree] latest earliest
  set low [expr {$latest - $skew}]
  set groups [clock_pad_collect $tree $net $low]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  dict for {net_name sinks} $groups {
    set feed [$block findNet $net_name]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign $sink name
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      set pin [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      set box [$pin getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
      lappend pins $pin
    }
    set index 0
    while {[$block findInst "clkpad_$index"] ne "NULL" || [$block findNet "clknet_pad_$index"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master "clkpad_$index"]
    set pad_net [odb::dbNet_create $block "clknet_pad_$index"]
    $pad_net setSigType CLOCK
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $pad_net
    foreach pin $pins {
      $pin disconnect
      $pin connect $pad_net
    }
    incr count
  }
  puts [format "clock_trim: %s sinks %.1f to %.1f ps, padding %d groups below %.1f ps" \
    $port $earliest $latest $count $low]
  return $count
}

# Clock gates lowered
# The tree builder gives each clock gate a subtree of its own and hangs the
# gate early by that subtree's delay: an entry gate of the replay queue with
# 12 registers had four buffers below it and its clock pin 90 ps ahead of its
# registers (placement estimates), and the check on the gate's enable lost
# those 90 ps against an enable launched by a free register. For a gate whose
# subtree holds only buffers and inverter pairs and at most max_sinks
# registers, the subtree is taken out and its registers are split by place
# (at most group_limit registers within group_span DBU a group); each group
# gets a copy of the gate (same clock, enable and test enable) at its centre,
# sized for it, driving it directly. The delay so saved goes ahead of each
# copy's clock pin as up to max_front buffers of about step ps each, so that
# the registers keep their arrival and the gate's clock pin comes later by
# that much. This runs after the tree's balance, which would take the saved
# delay out again. On the placement of the RTL with the kept word count,
# global routing read +0.2 ps of setup with it against -46.8 ps without; the
# tree stage's hold repair put in 1,383 buffers against 1,070.

proc clock_gate_sinks {inst} {
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    return {}
  }
  # inverters come in pairs on the way to a register; a register behind an
  # odd number of them keeps the gate as built
  set sinks {}
  set buffers {}
  set todo [list [list $gclk 0]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net odd
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {CKINV*} $master]} {
        lappend buffers $load
        set out [[$load findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend todo [list $out [expr {[string match {BUF*} $master] ? $odd : !$odd}]]
        }
      } elseif {[string match {ICG*} $master] || $odd} {
        return {}
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

proc clock_mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Bisect a list of {x y item} along the longer side of its box until each
# group spans at most max_span (DBU) and holds at most limit items.
proc clock_bisect {items limit max_span} {
  set groups [list $items]
  set done {}
  while {[llength $groups]} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] <= 1 || ([llength $group] <= $limit && $dx + $dy <= $max_span)} {
      lappend done $group
      continue
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $group]
    set half [expr {[llength $sorted] / 2}]
    lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $done
}

proc lower_clock_gates {max_sinks group_limit group_span max_front step front_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  report_worst_slack -max
  set lowered {}
  foreach inst [$block getInsts] {
    if {![string match {ICG*} [[$inst getMaster] getName]]} {
      continue
    }
    set found [clock_gate_sinks $inst]
    if {[llength $found] == 0} {
      continue
    }
    lassign $found sinks buffers
    if {[llength $sinks] == 0 || [llength $sinks] > $max_sinks || [llength $buffers] == 0} {
      continue
    }
    set clk_pin [get_pins [$inst getName]/CLK]
    set before [expr {[clock_mean_arrival $sinks] - [get_property $clk_pin arrival_max_rise]}]
    lappend lowered [list $inst $sinks $buffers $before]
  }
  # take the subtrees out, one copy of the gate a group
  set copies {}
  foreach item $lowered {
    lassign $item inst sinks buffers before
    set gclk [[$inst findITerm GCLK] getNet]
    set nets {}
    foreach buffer $buffers {
      set out [[$buffer findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
      }
    }
    foreach sink $sinks {
      $sink disconnect
    }
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    set items [lmap sink $sinks {list {*}[[$sink getInst] getLocation] $sink}]
    set index 0
    foreach group [clock_bisect $items $group_limit $group_span] {
      if {$index == 0} {
        set gate $inst
        set net $gclk
      } else {
        set name "[$inst getName]_low$index"
        set gate [odb::dbInst_create $block [$inst getMaster] $name]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_gclk"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
      }
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member x y sink
        $sink connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set size [llength $group]
      $gate swapMaster [$db findMaster [expr {$size <= 4 ? "ICGx1_ASAP7_75t_R" : $size <= 12 ? "ICGx2_ASAP7_75t_R" : "ICGx4_ASAP7_75t_R"}]]
      $gate setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
      $gate setPlacementStatus PLACED
      lappend copies [list $gate [lmap member $group {lindex $member 2}] $before [$inst getName]]
      incr index
    }
  }
  estimate_parasitics -placement
  report_worst_slack -max
  # the saved delay goes ahead of each copy's clock pin
  set master [$db findMaster $front_master]
  set fronts 0
  foreach item $copies {
    lassign $item gate sinks before original
    set clk_pin [get_pins [$gate getName]/CLK]
    set after [expr {[clock_mean_arrival $sinks] - [get_property $clk_pin arrival_max_rise]}]
    set count [expr {max(0, min($max_front, int(floor(($before - $after) / $step + 0.5))))}]
    puts [format "clock_tree: %s lowered from %s, %d registers, %.1f ps to its registers before, %.1f after, %d ahead" \
      [$gate getName] $original [llength $sinks] $before $after $count]
    set clk [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set index 0
      while {[$block findInst "clkgate_front_$index"] ne "NULL" || [$block findNet "clknet_gate_front_$index"] ne "NULL"} {
        incr index
      }
      set feed [$clk getNet]
      set buffer [odb::dbInst_create $block $master "clkgate_front_$index"]
      set net [odb::dbNet_create $block "clknet_gate_front_$index"]
      $net setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      $clk disconnect
      $clk connect $net
      [$buffer findITerm Y] connect $net
      incr fronts
    }
  }
  estimate_parasitics -placement
  report_worst_slack -max
  puts "clock_tree: [llength $lowered] clock gates lowered into [llength $copies] copies, $fronts buffers ahead of them"
  return [llength $lowered]
}

# Partition clock pins
# The tree builder puts the partitions on its macro tree with the clock gates
# and balances each pin by the insertion that the partition's view gives. On
# the seventh build the north pair's core_clk pins hung on one leaf buffer
# that the macro tree reached through the west of the hub, about 150 um out of
# the way (280.5 ps at the pins), and with their own trees the pair's
# registers came out latest of the flat tree: 503.1 and 504.1 ps at SS against
# 390 to 435 ps for most of the top's registers, which set the floor that the
# tree's trim keeps. The pins are therefore taken off before the tree (like
# the SRAMs') and hung once the trim and the padding have set the registers'
# window, each on a buffer of its own, fed from the free net of the register
# tree that brings the pin's flat arrival (the pin's arrival and the view's
# latency) nearest the target. The buffer stands beside the net's driver and
# drives the wire to the pin. Candidates are ranked by a rough estimate
# (30 ps for the buffer, 0.6 ps an um of wire), and the best tries are timed
# from placement estimates.

# the free nets below a clock port: buffer-driven nets that reach the port
# through buffers alone, delay buffers left out, as {net driver_inst}
proc clock_free_nets {port} {
  set block [ord::get_db_block]
  set nets {}
  set todo [list [[$block findBTerm $port] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      # the tree's delay buffers may be trimmed later, and their nets with them
      if {![string match {BUF*} [[$inst getMaster] getName]] || [string match {delaybuf_*} [$inst getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets [list $out $inst]
        lappend todo $out
      }
    }
  }
  return $nets
}

# pins: disconnected dbITerms of partition clock pins; target: flat arrival
# wanted (ps); tries: candidates timed for each pin. Returns the new buffers.
proc hang_partition_clocks {pins port block_latency target master_name tries} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set candidates {}
  foreach item [clock_free_nets $port] {
    lassign $item net driver
    lappend candidates [list $net $driver [clock_trim_arrival [$driver getName] Y]]
  }
  if {![llength $candidates]} {
    error "clock_tree: no free $port net to hang the partitions on"
  }
  set buffers {}
  foreach pin $pins {
    set inst [$pin getInst]
    set name "[$inst getName]/[[$pin getMTerm] getName]"
    set latency [dict get $block_latency [[$inst getMaster] getName] [[$pin getMTerm] getName]]
    set want [expr {$target - $latency}]
    set box [$pin getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net driver arrival
      lassign [$driver getLocation] dx dy
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]
      set estimate [expr {$arrival + 30.0 + 0.6 * $distance}]
      lappend ranked [list [expr {abs($estimate - $want)}] $net $driver]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]]
    set index 0
    while {[$block findInst "clkbuf_part_$index"] ne "NULL" || [$block findNet "clknet_part_$index"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_part_$index"]
    set out [odb::dbNet_create $block "clknet_part_$index"]
    $out setSigType CLOCK
    [$buffer findITerm Y] connect $out
    $pin connect $out
    set best ""
    set best_error 1e9
    foreach item $ranked {
      lassign $item - net driver
      lassign [$driver getLocation] dx dy
      set distance [expr {hypot($x - $dx, $y - $dy)}]
      set step [expr {$distance > 0 ? min(1.0, 8000.0 / $distance) : 0.0}]
      set bx [expr {int($dx + ($x - $dx) * $step)}]
      set by [expr {int($dy + ($y - $dy) * $step)}]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      $buffer setLocation $bx $by
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      set flat [expr {[clock_trim_arrival [$inst getName] [[$pin getMTerm] getName]] + $latency}]
      set error [expr {abs($flat - $target)}]
      if {$::clock_tree_verbose} {
        puts [format "clock_tree:   %s from %s: flat arrival %.1f ps" $name [$net getName] $flat]
      }
      if {$error < $best_error} {
        set best [list $net $bx $by $flat]
        set best_error $error
      }
    }
    lassign $best net bx by flat
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation $bx $by
    lappend buffers $buffer
    puts [format "clock_tree: %s clocked by %s from %s, flat arrival %.1f ps (target %.1f)" \
      $name [$buffer getName] [$net getName] $flat $target]
  }
  estimate_parasitics -placement
  return $buffers
}
set ::clock_tree_verbose [expr {[info exists ::env(FLOW_CLOCK_TREE_VERBOSE)] && $::env(FLOW_CLOCK_TREE_VERBOSE)}]

# Port registers
# Sign-off holds every register on a port path within 5% of the period of the
# mean clock arrival over all the clock's registers. The tree balances them
# only among all its sinks, and on the ninth build the fabric port registers
# along the bottom edge came out 58.3 ps after the mean at SS. Each port
# register outside window of the target is moved: free registers are bisected
# into groups (at most group_limit within group_span DBU), and a lowered gate
# copy whose registers are port registers goes as one group with its front
# buffers. Each group gets a buffer of its own, fed from the free net of the
# tree that brings the group's port registers nearest the target, of the
# tries best by a rough estimate, timed from placement estimates. The buffer
# stands beside the net's driver and drives the wire to the group, so that
# the net itself takes only a pin: hung at the group, a buffer made a long
# branch of a trunk net and delayed the whole subtree below it by 50 ps. A
# group that no candidate brings nearer the target stays where it was.
proc clock_unit_error {sinks target} {
  set worst 0.0
  foreach sink $sinks {
    set arrival [get_property [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] arrival_max_rise]
    set worst [expr {max($worst, abs($arrival - $target))}]
  }
  return $worst
}

# entry: the dbITerm that the group hangs from (the registers' clock pins
# share its net); sinks: the port registers' clock pins, for the error
proc clock_unit_hang {entry sinks target candidates master tries x y before} {
  set block [ord::get_db_block]
  set original [$entry getNet]
  set entry_arrival [clock_trim_arrival [[$entry getInst] getName] [[$entry getMTerm] getName]]
  set mean [clock_mean_arrival $sinks]
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net driver arrival
    if {$net eq $original} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]
    set estimate [expr {$mean - $entry_arrival + $arrival + 30.0 + 0.6 * $distance}]
    lappend ranked [list [expr {abs($estimate - $target)}] $net $driver]
  }
  set index 0
  while {[$block findInst "clkbuf_port_$index"] ne "NULL" || [$block findNet "clknet_port_$index"] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_port_$index"]
  set out [odb::dbNet_create $block "clknet_port_$index"]
  $out setSigType CLOCK
  set members [list $entry]
  if {$original ne "NULL"} {
    foreach iterm [$original getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $entry && [lsearch -exact $sinks $iterm] >= 0} {
        lappend members $iterm
      }
    }
  }
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm Y] connect $out
  set best ""
  set best_error $before
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
    lassign $item - net driver
    lassign [$driver getLocation] dx dy
    set distance [expr {hypot($x - $dx, $y - $dy)}]
    set step [expr {$distance > 0 ? min(1.0, 8000.0 / $distance) : 0.0}]
    $buffer setLocation [expr {int($dx + ($x - $dx) * $step)}] [expr {int($dy + ($y - $dy) * $step)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set error [clock_unit_error $sinks $target]
    if {$error < $best_error - 0.5} {
      set best [list $net [$buffer getLocation]]
      set best_error $error
    }
  }
  if {$best eq ""} {
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $original
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    return [list $before $before ""]
  }
  lassign $best net location
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  $buffer setLocation {*}$location
  return [list $before $best_error [$buffer getName]]
}

proc hang_port_registers {registers port target window master_name group_limit group_span tries} {
  set master [[ord::get_db] findMaster $master_name]
  # nets that feed a gate copy, a partition, an SRAM or another group are no candidates
  set candidates {}
  foreach item [clock_free_nets $port] {
    lassign $item net driver
    if {[regexp {^(clkgate_front_|clkbuf_part_|clkbuf_port_)} [$driver getName]]} {
      continue
    }
    set macro 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
    if {!$macro} {
      lappend candidates [list $net $driver [clock_trim_arrival [$driver getName] Y]]
    }
  }
  set free_items {}
  set copies {}
  set left 0
  foreach inst $registers {
    set sink [$inst findITerm CLK]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {abs($arrival - $target) <= $window} {
      continue
    }
    set net [$sink getNet]
    if {[clock_net_is_free $net $port]} {
      lappend free_items [list {*}[$inst getLocation] $sink]
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[string match {ICG*} [[$driver getMaster] getName]] && [string match {*_low*} [$driver getName]]} {
      dict set copies [$driver getName] $driver
    } else {
      incr left
    }
  }
  set moved 0
  set units 0
  set groups {}
  foreach group [clock_bisect $free_items $group_limit $group_span] {
    set sinks [lmap member $group {lindex $member 2}]
    set sum_x 0
    set sum_y 0
    foreach member $group {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    lappend groups [list $sinks [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] ""]
  }
  dict for {name gate} $copies {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    # the entry is the first of the copy's front buffers, or its clock pin
    set entry [$gate findITerm CLK]
    while {1} {
      set driver [[$entry getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match {clkgate_front_*} [[$driver getInst] getName]]} {
        break
      }
      set entry [[$driver getInst] findITerm A]
    }
    lassign [$gate getLocation] x y
    lappend groups [list $sinks $x $y $entry]
  }
  foreach group $groups {
    lassign $group sinks x y entry
    # a group of free registers gets a relay buffer at its centroid, which
    # the group's buffer then feeds
    set relay ""
    set baseline [clock_unit_error $sinks $target]
    if {$entry eq ""} {
      set origins [lmap sink $sinks {$sink getNet}]
      incr ::clock_port_relays
      set relay [odb::dbInst_create [ord::get_db_block] $master "clkbuf_port_relay_$::clock_port_relays"]
      set common [odb::dbNet_create [ord::get_db_block] "clknet_port_relay_$::clock_port_relays"]
      $common setSigType CLOCK
      [$relay findITerm A] connect [lindex $origins 0]
      [$relay findITerm Y] connect $common
      $relay setLocation $x $y
      $relay setPlacementStatus PLACED
      foreach sink $sinks {
        $sink disconnect
        $sink connect $common
      }
      set entry [$relay findITerm A]
      estimate_parasitics -placement
    }
    lassign [clock_unit_hang $entry $sinks $target $candidates $master $tries $x $y $baseline] before after buffer
    if {$buffer eq "" && $relay ne ""} {
      foreach sink $sinks origin $origins {
        $sink disconnect
        $sink connect $origin
      }
      odb::dbInst_destroy $relay
      odb::dbNet_destroy $common
      estimate_parasitics -placement
      set before [clock_unit_error $sinks $target]
      set after $before
    }
    incr units
    if {$buffer ne ""} {
      incr moved [llength $sinks]
    }
    puts [format "clock_tree: %d port registers near (%.1f, %.1f): widest %.1f ps from the target before, %.1f after%s" \
      [llength $sinks] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $before $after \
      [expr {$buffer ne "" ? " on $buffer" : ", left"}]]
  }
  estimate_parasitics -placement
  puts "clock_tree: port registers: $units groups, $moved registers moved, $left outside the window behind other cells"
  return $moved
}
set ::clock_port_relays 0
