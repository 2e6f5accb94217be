# Flow settings of the bad case, with signal routing one layer too high

set signal_layers M2-M7
set clock_layers M4-M6
set macro_halo 2.0
set supply_pin_layers {M6}
