source $::env(FLOW_DIR)/tcl/setup.tcl
load_stage placed

if {$::env(FLOW_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  exit
}

# timing view
# WRITING_VIEWS drops the SDC's driving cells, which write_timing_model would
# count into every arc.
set ::env(WRITING_VIEWS) 1
read_constraints $::env(FLOW_VIEW_SDC)
set_flow_parasitics
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
