# Partition placement settings

set placement_density 0.70
set cell_padding 1
set slew_margin 10
set cap_margin 10

# Half-density strips beside the SRAM pin edges, lifted after placement for the hold buffers
set hold_buffer_rooms {}
foreach sram [concat [instances_of fakeram_256x64] [instances_of fakeram7_256x32]] {
  lappend hold_buffer_rooms [hold_buffer_room $sram $macro_halo 5.0 50]
}
