source $::env(FLOW_DIR)/tcl/setup.tcl
load_stage detail_route

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own, whose database is not kept.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
