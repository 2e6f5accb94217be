# Top clock tree settings

# Clock wires on M5 and up, far below the platform's estimate of 51 ohm/um
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
