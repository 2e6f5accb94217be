# Flow settings of the bad block case, within the targets

set signal_layers M2-M7
set clock_layers M4-M7
set macro_halo 2.0
set supply_pin_layers {M9}
