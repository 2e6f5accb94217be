# Global route stage: routes on the gcell grid, repairs timing on those wires and stops on overflow

source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

source $flow_dir/common/procs.tcl
source $flow_dir/common/clocks.tcl
source $flow_dir/$design/setup.tcl
if {[info exists ::env(STAGE_HOOKS)]} {
  source $::env(STAGE_HOOKS)/estimates.tcl
  source $::env(STAGE_HOOKS)/effort.tcl
  source $::env(STAGE_HOOKS)/crosstalk.tcl
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Without -allow_congestion the router stops here on overflow, which ends the flow at this stage.
global_route -congestion_report_file $results/reports/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

source $flow_dir/common/reports.tcl
report_stage 5_1_grt global_routing
report_clocks 5_1_grt
write_db $results/5_1_grt.odb
