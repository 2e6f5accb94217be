# Detailed route stage: routes on the tracks, repairs timing on extracted wires, fills the rows and
# writes the final layout and netlist

source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

source $flow_dir/common/procs.tcl
source $flow_dir/common/clocks.tcl
source $flow_dir/$design/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
if {[info exists ::env(STAGE_HOOKS)]} {
  source $::env(STAGE_HOOKS)/route_start.tcl
  source $::env(STAGE_HOOKS)/estimates.tcl
}

detailed_route -output_drc $results/reports/5_2_route.drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Repair on extracted wires, where the layout tool has it
if {[info exists ::env(STAGE_HOOKS)]} {
  source $::env(STAGE_HOOKS)/route_repair.tcl
}

# Filler cells carry only the rails, so they go in after routing.
filler_placement $filler_cells
global_connect
check_placement -verbose

# The database and DEF are written ahead of the extraction, which drops the router's patches.
set wiring_faults "not traced"
if {[info exists ::env(STAGE_HOOKS)]} {
  source $::env(STAGE_HOOKS)/route_check.tcl
}
detailed_route -check_only -output_drc $results/reports/6_final.drc.rpt
set file [open $results/reports/6_final.drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $file]]
close $file
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

extract_parasitics -for_timing -ext_model_file $extraction_rules
source $flow_dir/common/reports.tcl
report_stage 6_final extracted
report_clocks 6_final
set file [open $results/reports/6_final.summary.txt a]
puts $file "wiring_faults $wiring_faults"
puts $file "router_violations $drc_count"

# Static drop of each supply at the slow corner, with the tool's default activity and sources on the
# level's top supply layer, as a first look ahead of sign-off's own. The platform gives M8 and M9 no
# resistance, which stops the analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  with_output_to_variable drop [list analyze_power_grid -net $net -corner [lindex $corners 0]]
  if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $drop -> percent]} {
    error "no drop figure for $net"
  }
  puts $file "ir_drop_${net}_pct $percent"
}
close $file
