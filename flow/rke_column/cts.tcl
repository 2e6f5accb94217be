# Partition clock tree settings

set clock_port clk

# Clock wires on M5 and up, far below the platform's estimate of 51 ohm/um
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# An SRAM clock pin loads 25 fF, as much as fifty registers. Its leaf buffer is fed from a net that
# feeds register leaves within 10 ps of their median arrival, and stands within 10 um of that net
# or halfway to the SRAM.
set sram_clock_buffer BUFx12_ASAP7_75t_L
set sram_clock_window 10
set sram_clock_reach 10

# Sign-off allows 60 ps of clock-pin slew at the typical corner. The tree aims below that at the
# slow corner, on every pin of the tree, since the clock gates' inputs and the trunk otherwise
# reached 78 ps at typical. Registers on port paths must stay within 30 ps of the mean arrival.
set clock_max_slew 50
set clock_path_slew 55
set clock_max_skew 25
set clock_cluster_size 20
