source $::env(FLOW_DIR)/tcl/setup.tcl
load_stage placed
read_constraints $::env(FLOW_SDC)
set_flow_parasitics
set_flow_dont_use
set_flow_derates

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
set sram_leaves {}

# tree
# The partitions' clock pins are balanced by the insertion delay that their
# timing views give.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Each SRAM takes the leaf net of the nearest ungated core_clk register. Where
# that leaf lies far from the bank, the SRAM gets a leaf buffer of its own,
# placed at its clock pin and fed from the same level as that leaf buffer.
set leaves {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == CLK"] {
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [list {*}[[$iterm getInst] getLocation] [$iterm getNet]]
  }
}
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_leaf_distance 25000
foreach pin $sram_pins {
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
  if {$best_distance <= $sram_leaf_distance} {
    $pin connect $best
    puts "cts: $name clocked from [$best getName], [expr {$best_distance / 1000.0}] um away"
    continue
  }
  set feed [[[$best getFirstOutput] getInst] findITerm A]
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sram_[llength $sram_leaves]"]
  set net [odb::dbNet_create $block "clknet_sram_[llength $sram_leaves]"]
  $net setSigType CLOCK
  set macro [[$pin getInst] getBBox]
  set side [expr {$x - [$macro xMin] < [$macro xMax] - $x ? -2000 : 2000}]
  $buffer setLocation [expr {$x + $side}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$feed getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend sram_leaves $buffer
  puts "cts: $name clocked from its own leaf buffer on [[$feed getNet] getName]"
}

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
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
