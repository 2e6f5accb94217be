# Top placement settings

set placement_density 0.70
set cell_padding 1
set slew_margin 10
set cap_margin 10

# Half-density strips beside the SRAM pin edges, lifted after placement for the hold buffers
set hold_buffer_rooms {}
foreach sram [instances_of fakeram_256x64] {
  lappend hold_buffer_rooms [hold_buffer_room $sram $macro_halo 3.0 50]
}
