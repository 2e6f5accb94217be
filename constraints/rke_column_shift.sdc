# rke_column, scan shift mode (ps, fF)

# core clock, at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shifts, so every scan flop takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their cells take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Every port faces the top's logic in the strip. A buffer drives each input, and each output sees
# a strip wire and a few inputs.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# sharp edges at the outputs for the receiving side
set_max_transition 80 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# top registers to the partition
# Beat slot, active configuration and reset tree are top registers in the strip. Their clock to output
# and the strip wire take half the period (5,000 ps), as in functional mode.
set from_registers [get_ports {rst_n column_config[*] feed_valid feed_data[*] feed_bytes[*] feed_kind[*] feed_beat_end feed_slice_end feed_batch_end feed_ahead feed_validity[*]}]
set_input_delay {*}$core_edge -max 5000 $from_registers
set_input_delay {*}$core_edge -min 0 $from_registers

# handshakes from the top's logic
# The gather derives seg_ready and len_ready from its window state, so they arrive at half the period (5,000 ps).
set from_logic [get_ports {seg_ready len_ready}]
set_input_delay {*}$core_edge -max 5000 $from_logic
set_input_delay {*}$core_edge -min 0 $from_logic

# partition registers to the top
# Segments, lengths and faults leave from the partition's output registers and enter the gather's window
# fill and the ingress, so the top takes 70% of the period (7,000 ps) and the partition keeps the clock to
# output and its pin buffers.
set to_registers [get_ports {seg_valid seg_data[*] seg_bytes[*] seg_last seg_flag len_valid len_bytes[*] fault[*]}]
set_output_delay {*}$core_edge -max 7000 $to_registers
set_output_delay {*}$core_edge -min 0 $to_registers

# handshake to the top's logic
# feed_ready frees the beat slot in the ingress's admission logic, so each side takes half the period (5,000 ps).
set_output_delay {*}$core_edge -max 5000 [get_ports feed_ready]
set_output_delay {*}$core_edge -min 0 [get_ports feed_ready]

# scan ports
# The top gives a fifth of the period outside its pins, and its wire to the farthest partition takes about as
# much again, so 45% of the period (4,500 ps) lies outside each partition scan port.
set_input_delay {*}$core_edge -max 4500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
