# Top clock tree settings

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

# Slew aims as in the partition. The partitions' clock pins are sinks that carry their own
# insertion delay from the views, so the tree brings the top's registers level with the
# partitions' registers.
set clock_max_slew 50
set clock_path_slew 55
set clock_max_skew 25
set clock_cluster_size 20
