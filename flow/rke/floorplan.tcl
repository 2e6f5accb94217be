# Top floorplan: the four partitions in a row along the north edge, and the south strip in three
# bands. The south band holds the port registers under the pins, the middle band one row of
# mirrored SRAM pairs, and the north band the beat slots and the gather under the partitions.

source $flow_dir/common/plan.tcl
set margin $core_margin

# Partitions, west to east, with plain channels between them
set columns [instances_of rke_column]
if {[llength $columns] != $partition_count} {
  error "expected $partition_count partitions, found $columns"
}
lassign [master_size rke_column] column_width column_height

# The block is as wide as the partitions or the strip's SRAM row, whichever is wider, and the
# partitions stand in its middle. Their corners sit on the site, track and row grids of the top.
set row_width [expr {$partition_count * $column_width + ($partition_count - 1) * $channel}]
set die_width [expr {max($row_width + 2 * $side_margin, [snap_up $least_block_width $x_grid])}]
set die_height [expr {$column_y + $column_height + $north_margin}]
puts [format "top: partitions %.3f x %.3f um, die %.3f x %.3f um" \
  $column_width $column_height $die_width $die_height]
puts [format "top: %.3f um beside the partitions at each end of the north edge" [expr {($die_width - $row_width) / 2}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set x [snap_down [expr {($die_width - $row_width) / 2}] $x_grid]
foreach column $columns {
  place_macro -macro_name $column -location [list $x $column_y] -orientation R0 -exact
  [$block findInst $column] setPlacementStatus FIRM
  set x [expr {$x + $column_width + $channel}]
}

# The top's logic lives in the strip: rows above it go, so the channels stay plain.
set strip_top [expr {$column_y - $macro_halo}]
foreach row [$block getRows] {
  if {[to_microns [[$row getBBox] yMax]] > $strip_top} {
    odb::dbRow_destroy $row
  }
}

# SRAM row: mirrored couples whose pins face a shared channel. Name order gives the key staging
# as two groups of eight with the two halves of each 128-bit bank together. The couples of both
# groups that hold the same byte lanes sit side by side, lanes from the west as at the key pins,
# and the offset couple takes the east end.
set key_srams [instances_of fakeram_256x64 key_staging]
set offset_srams [instances_of fakeram_256x64 offsets]
if {[llength $key_srams] != 16 || [llength $offset_srams] != 2} {
  error "SRAMs found: key staging $key_srams, offsets $offset_srams"
}
set pairs {}
for {set lane_pair 0} {$lane_pair < 4} {incr lane_pair} {
  foreach group {0 1} {
    set first [expr {8 * $group + 2 * $lane_pair}]
    lappend pairs [lrange $key_srams $first [expr {$first + 1}]]
  }
}
lappend pairs $offset_srams
lassign [master_size fakeram_256x64] sram_width sram_height
set core_width [expr {$die_width - 2 * $margin}]
set pair_pitch [expr {$core_width / [llength $pairs]}]
set pair_channel [snap_down [expr {$pair_pitch - 2 * $sram_width - 2 * $pair_outer}] 0.432]
set sram_y [snap_up [expr {$margin + $south_band + $macro_halo}] 0.27]
set slot_x $margin
foreach pair $pairs {
  lassign $pair west east
  set west_x [snap_up [expr {$slot_x + $pair_outer}] 0.054]
  set east_x [snap_up [expr {$west_x + $sram_width + $pair_channel}] 0.054]
  place_macro -macro_name $west -location [list $west_x $sram_y] -orientation MY
  place_macro -macro_name $east -location [list $east_x $sram_y] -orientation R0
  [$block findInst $west] setPlacementStatus FIRM
  [$block findInst $east] setPlacementStatus FIRM
  set slot_x [expr {$slot_x + $pair_pitch}]
}
puts [format "top: %d SRAM pairs, %.2f um shared channels" [llength $pairs] $pair_channel]

# Ports from the pin file
place_pin_file $::env(PIN_FILE)
