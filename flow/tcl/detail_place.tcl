source $::env(FLOW_DIR)/tcl/setup.tcl
load_stage global_place
read_constraints $::env(FLOW_SDC)
set_flow_parasitics
set_flow_dont_use
set_flow_derates
estimate_parasitics -placement

# repair
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_utilization 85
global_connect

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

check_supplies
check_constraints
save_stage placed
write_verilog $build/placed.v
write_def $build/placed.def
