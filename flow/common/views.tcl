# Views of the routed partition for the top: one corner's Liberty, and at the slow corner its LEF

source $::env(FLOW_DIR)/common/setup.tcl
read_db $results/6_final.odb

set views_dir $results/views
file mkdir $views_dir
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set corner $::env(CORNERS)
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
