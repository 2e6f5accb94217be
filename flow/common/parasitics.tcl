# Netlist and parasitics of one stage's layout, for timing across the levels. A routed layout is
# extracted; an earlier one gets the flow's estimate from its placement or its global routes.

source $::env(FLOW_DIR)/common/setup.tcl
set stage $::env(STAGE)
read_db $results/$stage.odb

# Clock nets get wires once their tree stands.
set ::clock_tree_built [expr {$stage ni {2_floorplan 3_place}}]
read_constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The route stage writes the final netlist itself.
if {$stage ne "6_final"} {
  write_verilog $results/$stage.v
}
switch $stage {
  6_final {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results/$stage.spef
  }
  5_1_grt {
    estimate_parasitics -global_routing -spef_file $results/$stage.spef
  }
  default {
    estimate_parasitics -placement -spef_file $results/$stage.spef
  }
}
