# Partition settings: layers, taps and margins round the SRAMs

set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25

set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0
set supply_pin_layers {M6}

# Straps twice as dense as the top's: at 5.4 um the placed partition read 1.4% of static drop
# against its 1.0% share, at 2.7 um 0.55%.
set strap_pitch 2.7

# Repair margins from the clock tree on. The SRAM views ask for 50 ps of hold at every input, and
# flat timing reads hold inside a block a few picoseconds worse than the block alone.
set slew_margin 10
set cap_margin 10
set setup_margin 10
set hold_margin 10

# High effort and the 10 ps setup margin took the routed partition from -4.3 ps to +14.9 ps of
# setup slack, with 1% less cell area, and the three stages still take under two minutes.
set repair_effort high

# Rows are filled once the routes stand.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
