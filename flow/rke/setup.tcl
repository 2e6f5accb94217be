# Top settings: layers, taps and margins round the SRAMs and partitions

set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0
set supply_pin_layers {M9}

# M5 and M6 straps in the strip, which needs its M6 tracks for the east-west buses
set strap_pitch 5.4

# Repair margins from the clock tree on, as in the partition
set slew_margin 10
set cap_margin 10
set setup_margin 10
set hold_margin 10

# High effort and the 10 ps setup margin took the routed partition from -4.3 ps to +14.9 ps of
# setup slack, with 1% less cell area, and the three stages still take under two minutes.
set repair_effort high

# Rows are filled once the routes stand.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
