source $::env(FLOW_DIR)/tcl/setup.tcl
load_stage eco

# fill
# Plain fillers only, since decap cells placed after routing can break spacing
# to wires. Each flavour's gaps take its own fillers.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_def $build/final.def
write_verilog $build/final.v

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# timing at both corners
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_flow_derates
read_flow_spef $build/final.spef
report_stage final
report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $build/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > $build/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
check_constraints
