# Clock figures of one stage at the one corner of the session: the clock tree estimated from its
# placement, the routed level on extracted wires

source $::env(FLOW_DIR)/common/setup.tcl
set stage $::env(STAGE)
read_db $results/$stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

source $flow_dir/common/procs.tcl
source $flow_dir/common/clocks.tcl
if {$stage eq "6_final"} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
report_clocks ${stage}_$corners
