# Partition placement settings

set placement_density 0.70

# Setup repair at placement, ahead of the clock tree. With half the period outside the feed pins the
# encoder's logic gathers at the south edge, and unrepaired placement then missed by 220 ps on paths
# that the tree's repair closed; with it the placed partition has 4.1 ps to spare.
set place_repair_timing 1
set cell_padding 1
set slew_margin 10
set cap_margin 10

# Strips beside the SRAM pin edges, lifted after placement for the hold buffers. A strip of 1.5 um
# holds about 700 of the smallest buffers, and an SRAM has at most 74 inputs that need about five.
set hold_buffer_width 1.5
set hold_buffer_rooms {}
foreach sram [concat [instances_of fakeram_256x64] [instances_of fakeram7_256x32]] {
  lappend hold_buffer_rooms [hold_buffer_room $sram $macro_halo $hold_buffer_width]
}
