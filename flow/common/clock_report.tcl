# Clock figures of the routed level at the one corner of the session, on extracted wires

source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

source $flow_dir/common/procs.tcl
source $flow_dir/common/clocks.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clocks 6_final_$corners
