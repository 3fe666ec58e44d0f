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
set sram_leaves {}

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
# The partitions' clock pins are balanced by the insertion delay that their
# timing views give.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Each SRAM takes the leaf net of the nearest free core_clk register (one
# that no clock gate feeds). Where that leaf lies far from the bank, the SRAM
# gets a leaf buffer of its own, placed at its clock pin and fed from two
# levels above that leaf.
set sram_leaves [hang_sram_clocks $sram_pins core_clk core_clk 25000 2]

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
