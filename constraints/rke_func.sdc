# rke, functional mode (ps, fF)

# core clock
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Scan is off, so only functional data passes the scan flops and the clock gates' test enables.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their cells take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# sharp edges at the outputs for the receiving side
set_max_transition 80 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Flat timing counts the port budgets from the mean arrival over the partitions' registers as well,
# which comes about 40 ps before the top's own, so the layout closes the stream outputs inside
# their budget by stream_output_margin. Sign-off, flat timing and the hand-off read the budget itself.
set stream_margin [expr {[info exists ::stream_output_margin] ? $::stream_output_margin : 0}]

# input stream, neighbor adjacent
set stream_in [get_ports {in_tdata[*] in_tkeep[*] in_tvalid in_tlast in_tdest[*] in_tuser[*]}]
set_input_delay {*}$core_edge -max 290 $stream_in
set_input_delay {*}$core_edge -min 0 $stream_in
set_output_delay {*}$core_edge -max [expr {290 + $stream_margin}] [get_ports in_tready]
set_output_delay {*}$core_edge -min 0 [get_ports in_tready]

# key stream
set key_out [get_ports {key_tdata[*] key_tkeep[*] key_tvalid key_tlast key_tuser[*]}]
set_output_delay {*}$core_edge -max [expr {320 + $stream_margin}] $key_out
set_output_delay {*}$core_edge -min 0 $key_out
set_input_delay {*}$core_edge -max 320 [get_ports key_tready]
set_input_delay {*}$core_edge -min 0 [get_ports key_tready]

# offset stream
set offset_out [get_ports {off_tdata[*] off_tkeep[*] off_tvalid off_tlast}]
set_output_delay {*}$core_edge -max [expr {320 + $stream_margin}] $offset_out
set_output_delay {*}$core_edge -min 0 $offset_out
set_input_delay {*}$core_edge -max 320 [get_ports off_tready]
set_input_delay {*}$core_edge -min 0 [get_ports off_tready]

# APB
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_edge -max 5000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 5000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# Scan ports, with chain 49 in the APB domain. With scan off they carry nothing of the function, so
# they keep nearly a whole period on chip, with 1% of it outside; shift mode gives them a fifth.
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 49} {incr chain} {
  lappend scan_core_in [get_ports "scan_in\[$chain\]"]
  lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 10 $scan_core_in
set_input_delay {*}$core_edge -min 0 $scan_core_in
set_output_delay {*}$core_edge -max 10 $scan_core_out
set_output_delay {*}$core_edge -min 0 $scan_core_out
set_input_delay {*}$apb_edge -max 100 [get_ports {scan_in[49]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[49]}]
set_output_delay {*}$apb_edge -max 100 [get_ports {scan_out[49]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[49]}]

# resets
# rst_n is asynchronous at the pin and enters only its two-flop synchronizer, so it has no hold check
# and its wire is bounded to one core cycle.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous at the pin and enters only its two-flop synchronizer in the APB domain, so it
# has no hold check and its wire is bounded to one core cycle.
set_max_delay 714 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB handshake
# The request level and the access it qualifies (address, data, direction) are held from one pclk edge
# until the acknowledge returns, and the core side reads them only after its two-flop synchronizer.
# One core cycle bounds their skew, so the data settle before the synchronized request. The clocks are
# asynchronous, and a hold check between them means nothing.
set_max_delay 714 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge level, read data and response bit are held by the core side until the request falls,
# and the APB side reads them only after its synchronizer. The same one-cycle bound applies.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
