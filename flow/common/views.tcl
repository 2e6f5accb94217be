# Views of the placed partition for the top: one corner's Liberty, and at the slow corner its LEF

source $::env(FLOW_DIR)/common/setup.tcl
read_db $results/3_place.odb

set views_dir $results/views
file mkdir $views_dir
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNERS)
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
