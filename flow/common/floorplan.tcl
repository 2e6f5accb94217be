# Floorplan stage: outline, macros, pins, taps and power grid of one level

source $::env(FLOW_DIR)/common/setup.tcl
read_verilog $::env(NETLIST)
link_design $design
read_constraints

source $flow_dir/common/procs.tcl

# Scan flops ahead of the outline, so that the start utilization counts them
source $flow_dir/common/scan.tcl
swap_scan_flops

source $flow_dir/$design/setup.tcl
source $flow_dir/$design/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Taps within reach of every cell, rows cut round the macros
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/common/pdn.tcl
source $flow_dir/$design/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

source $flow_dir/common/reports.tcl
report_stage 2_floorplan
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
