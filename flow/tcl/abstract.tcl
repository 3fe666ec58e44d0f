source $::env(FLOW_DIR)/tcl/setup.tcl
load_stage final

if {$::env(FLOW_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  exit
}

# timing view
# WRITING_VIEWS drops the SDC's driving cells, which write_timing_model would
# count into every arc. The session holds this one corner only, so that each
# view keeps its own clock-to-output.
set ::env(WRITING_VIEWS) 1
set ::clock_tree_built 1
read_constraints $::env(FLOW_VIEW_SDC)
set_propagated_clock [all_clocks]
read_flow_spef $build/final.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
