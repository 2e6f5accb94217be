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
