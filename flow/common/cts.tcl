# Clock tree stage: the level's own tree on clk, SRAM clocks as leaves of the register tree, and
# setup and hold repair at the slow and fast corners against budgets that follow the tree

source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_constraints

source $flow_dir/common/procs.tcl
source $flow_dir/common/clocks.tcl
source $flow_dir/$design/setup.tcl
if {[info exists ::env(STAGE_HOOKS)]} {
  source $::env(STAGE_HOOKS)/estimates.tcl
  source $::env(STAGE_HOOKS)/effort.tcl
}
source $flow_dir/$design/cts.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the
# registers that talk to them, so their clock pins leave the net until the tree stands.
set sram_clock_pins [detach_sram_clocks $clock_port]

# The slew aim holds at every pin of the tree, the clock gates' and the port's wire included.
if {$clock_path_slew > 0} {
  set_max_transition -clock_path $clock_path_slew [all_clocks]
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
  -no_inverters

attach_sram_clocks $clock_port $sram_clock_pins $sram_clock_buffer
if {[info exists ::env(STAGE_HOOKS)]} {
  source $::env(STAGE_HOOKS)/clock_tree.tcl
}

# Repairs from here on keep the buffer at every port that placement put there, which sign-off asks
# for. The setting is stored in the database, so the route stages keep it too.
set_opt_config -keep_port_buffers 1

# Port budgets count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

source $flow_dir/common/reports.tcl
report_stage 4_cts
report_clocks 4_cts
write_db $results/4_cts.odb
write_def $results/4_cts.def
