source $::env(FLOW_DIR)/tcl/setup.tcl
load_stage placed
read_constraints $::env(FLOW_SDC)
set_flow_parasitics
set_flow_dont_use
set_flow_derates

source $::env(FLOW_DIR)/tcl/clock_tree.tcl
set block [ord::get_db_block]

# clock sinks
foreach clock [all_clocks] {
  set sinks [all_registers -clock $clock -clock_pins]
  puts "cts: [get_name $clock] drives [llength $sinks] register clock pins"
}

# SRAM clock pins
# The tree builder puts SRAMs and partitions on one macro tree, which clocks
# the banks well ahead of the registers around them. Their clock pins are
# taken off before the tree and hung on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins held back"

# partition core_clk pins, held back likewise and hung after the tree (see
# hang_partition_clocks in clock_tree.tcl)
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {lane_east lane_north}} {
    set pin [$inst findITerm core_clk]
    lappend partition_pins $pin
    $pin disconnect
  }
}
puts "cts: [llength $partition_pins] partition core_clk pins held back"
set sram_leaves {}

# clock gates split by place
# A gate whose registers spread over the hub and the partitions' faces (the
# striper's 264 output registers, say) got a gated subtree four levels deep
# below a macro-tree leaf, and its registers came out latest of all (584 ps
# at the placement). Such a gate is cloned: its registers are bisected along
# the longer side of their box until each group holds at most 80, and every
# group but the first gets a gate of its own at its centroid, on the same
# clock, enable and test enable.
proc split_clock_gate {inst limit} {
  set block [ord::get_db_block]
  set gclk [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [list $loads]
  set done {}
  while {[llength $groups]} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if {[llength $group] <= $limit} {
      lappend done $group
      continue
    }
    set xs [lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lmap iterm $group {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  set count 0
  foreach group [lrange $done 1 end] {
    incr count
    set name "[$inst getName]_clone$count"
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    [$clone findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $clone setPlacementStatus PLACED
  }
  return $count
}
set clones 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [llength [[[$inst findITerm GCLK] getNet] getITerms]] > 129} {
    set added [split_clock_gate $inst 80]
    puts "cts: [$inst getName] split into [expr {$added + 1}] gates"
    incr clones $added
  }
}
global_connect

# strong clock gates for wide branches
# A gate that feeds many registers drives the root of its own subtree, which
# the tree builder places among those registers, often tens of microns away;
# an ICGx1 took up to 107 ps over such a wire (slow corner).
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
    continue
  }
  set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  if {$loads > 32} {
    $inst swapMaster $strong_gate
    puts "cts: [$inst getName] feeds $loads registers and becomes an ICGx4"
  }
}

# tree
# The partitions' core_clk pins are held back (above); their tx_clk pins are
# balanced by the insertion delay that their timing views give. Buffers stand
# at most 40 um apart: with the fabric port
# registers along the bottom edge, leaf nets ran up to 130 um unbuffered, with
# 129 ps of slew at the leaf buffer and 23 ps more insertion on the latest
# sink (placement estimates).
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -distance_between_buffers 40

# Each SRAM gets a leaf buffer of its own at its clock pin, beside the leaf
# of the nearest free core_clk register (one that no clock gate feeds), or,
# where that leaf lies far from the bank, fed from two levels above it.
set sram_leaves [hang_sram_clocks $sram_pins core_clk core_clk 25000 2 0]

# Double spacing stays on the trunks only. A net that reaches a flop's clock
# pin routes at default spacing, since the rule cannot be met beside the rails
# at the pin.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      $net setNonDefaultRule NULL
      break
    }
  }
}

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# delay buffers that the balance does not need
# Latencies of the partitions' own trees, from their slow timing views.
estimate_parasitics -placement
set block_latency {}
foreach footprint {lane_east lane_north} {
  foreach pin {core_clk tx_clk} {
    dict set block_latency $footprint $pin [liberty_clock_tree_path \
      [file join $::env(FLOW_BUILD_ROOT) $footprint ${footprint}_slow.lib] $pin]
  }
}
foreach port {core_clk tx_clk} {
  report_clock_flat $port $block_latency
  foreach round {1 2 3} {
    if {[trim_clock_delays $port $block_latency 90 10] == 0} {
      break
    }
    estimate_parasitics -placement
  }
  foreach round {1 2 3} {
    if {[pad_clock_sinks $port $block_latency 90] == 0} {
      break
    }
    estimate_parasitics -placement
  }
  report_clock_flat $port $block_latency
}

# Each partition's core_clk pin is hung where its flat arrival meets the mean
# clock arrival of the core_clk registers, once the trim and the padding have
# set the registers' window without the partitions.
estimate_parasitics -placement
set register_clocks [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == CLK"]
set sum 0.0
foreach pin $register_clocks {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set register_mean [expr {$sum / [llength $register_clocks]}]
puts [format "cts: core_clk registers' mean clock arrival %.1f ps over %d registers" $register_mean [llength $register_clocks]]
hang_partition_clocks $partition_pins core_clk $block_latency $register_mean BUFx12_ASAP7_75t_L 8
report_clock_flat core_clk $block_latency

# clock gates lowered (see lower_clock_gates in clock_tree.tcl): gates of at
# most 80 registers drive groups of at most eight within 15 um directly, and
# up to three BUFx4 (about 30 ps each at the slow corner) go ahead of each
# copy's clock pin
estimate_parasitics -placement
lower_clock_gates 80 8 15000 3 30 BUFx4_ASAP7_75t_L
foreach port {core_clk tx_clk} {
  report_clock_flat $port $block_latency
}

estimate_parasitics -placement
save_stage cts_lowered

# port registers within 22 ps of the registers' mean (see
# hang_port_registers in clock_tree.tcl), in groups of at most 12 within 20 um
source $::env(FLOW_DIR)/tcl/port_skew_vt.tcl
set port_registers {}
foreach inst [port_skew_registers] {
  if {[port_skew_clock_port $inst] eq "core_clk"} {
    lappend port_registers $inst
  }
}
set register_mean [port_skew_clock_mean core_clk]
puts [format "cts: %d core_clk port registers, registers' mean %.1f ps" [llength $port_registers] $register_mean]
hang_port_registers $port_registers core_clk $register_mean 22 BUFx8_ASAP7_75t_L 12 20000 6
report_clock_flat core_clk $block_latency

estimate_parasitics -placement
report_stage cts_tree
save_stage cts_tree

# repair at both corners
repair_timing -setup -skip_last_gasp -max_utilization 85
unset_dont_use [get_lib_cells HB*_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_utilization 85 -max_buffer_percent 30
set_flow_dont_use
global_connect

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts

check_supplies
check_constraints
save_stage cts
