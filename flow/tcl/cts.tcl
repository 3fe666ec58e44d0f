source $::env(FLOW_DIR)/tcl/setup.tcl
load_stage placed
read_constraints $::env(FLOW_SDC)
set_flow_parasitics
set_flow_dont_use
set_flow_derates

# clock sinks
foreach clock [all_clocks] {
  set sinks [all_registers -clock $clock -clock_pins]
  puts "cts: [get_name $clock] drives [llength $sinks] register clock pins"
}

# tree
# LVT buffers match the registers' flavour; the root takes BUFx12 because the
# gated branches of the FIFOs hang below it. Wires are estimated on M5. The
# tree builder's double spacing would land on the root net of every gated
# branch, which reaches the FIFO flops' clock pins beside the rails, where it
# cannot be met; the partition's trees are short, so they take none.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_tree

# repair at both corners
# Scan hops from one gated branch to another miss hold by up to 45 ps, over
# 2,600 endpoints at a margin of 5 ps. The kit's delay cells (HB*), which the
# platform's list bars, mend each with one cell where buffers ran out at 20%.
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
