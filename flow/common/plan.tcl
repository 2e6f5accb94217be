# Block plan shared by the floorplans of the partition and the top

# Die to core in both levels
set core_margin 1.08

# The top's south strip: port registers, one row of SRAM pairs, beat slots and gather. The north
# band took the plan's fallback of 20 um more once the gather was placed and overflowed the
# first 36 um, and 20 um more again with the block at the plan's fallback size, once the second
# gather still overflowed the global route under the middle partitions. The string path's rings
# took 30 um more, since at 76 um the placement needed a density of 0.74 and the global route
# stopped with 19% of the die over what detailed routing can fill.
set south_band 8.0
set sram_band 46.0
set north_band 106.0
set strip_height [expr {$south_band + $sram_band + $north_band}]

# The strip's SRAM row: eight key staging pairs and the offset pair, each pair's pins facing a
# shared channel. It sets the least width of the block.
set sram_pairs 9
set least_pair_channel 8.0
set pair_outer 3.0
set sram_row_width [expr {2 * $core_margin + $sram_pairs * (2 * [lindex [master_size fakeram_256x64] 0] \
  + $least_pair_channel + 2 * $pair_outer)}]

# The plan's fallback block is about 460 um wide, which the row would not need. With the taller
# strip the partitions keep their height only in a block 500 um wide, still at 1.5:1.
set fallback_block_width 500.0
set least_block_width [expr {max($sram_row_width, $fallback_block_width)}]

# Plain channels between the partitions, and the margins round them
set channel 10.368
set side_margin 4.32
set north_margin 2.16

# Corners of the partitions on the site (0.054 um), M5 track (0.048 um) and row (0.27 um) grids
set x_grid 0.432
set y_grid 2.16

# Four partitions stand in a row along the north edge, over the strip. Their height makes the
# block 1.5 times as wide as high at the SRAM row's width, and their width follows their cells.
set partition_count 4
set block_aspect 1.5
set column_y [snap_up $strip_height $y_grid]
set partition_height [snap_down [expr {[snap_up $least_block_width $x_grid] / $block_aspect \
  - $column_y - $north_margin}] $y_grid]

# M5 and M6 straps of both levels' grids, VDD and VSS side by side, at each level's strap_pitch.
# Pins on the south and north edges keep clear of the M5 columns.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_offset 0.513
