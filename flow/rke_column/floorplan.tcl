# Partition floorplan: outline from the start utilization, SRAM columns on the west and east
# edges with their pins facing the logic, and the ports on the south edge.

source $flow_dir/common/plan.tcl
set site_width 0.054

# SRAMs by unit, each column bottom up, segment buffer banks nearest the south edge
set segment_srams [instances_of fakeram_256x64 segment_buffer]
set staging_srams [instances_of fakeram_256x64 string_encoder]
set length_srams [instances_of fakeram7_256x32 length_fifo]
if {[llength $segment_srams] != 4 || [llength $staging_srams] != 1 || [llength $length_srams] != 1} {
  error "SRAMs found: segment $segment_srams, staging $staging_srams, length $length_srams"
}
set west_column [concat [lrange $segment_srams 0 1] $staging_srams]
set east_column [concat [lrange $segment_srams 2 3] $length_srams]

# The outline is frozen at 84.672 x 168.480 um (specification, Floorplan), sized once from the
# cells at 63% start utilization. The cells' start utilization on it is reported, and the floorplan
# stops above the 66% that the floorplan check allows.
set frozen_width 84.672
set max_start_utilization 0.66
set sram_area 0.0
foreach sram [concat $west_column $east_column] {
  lassign [master_size [[[$block findInst $sram] getMaster] getName]] width height
  set sram_area [expr {$sram_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
}
set cell_area [standard_cell_area]

# The SRAM columns need a core three SRAMs wide, with a logic channel of an SRAM's width between
set column_base 8.1
set sram_width [expr {[lindex [master_size fakeram_256x64] 0] + 2 * $macro_halo}]
set sram_pitch [expr {[lindex [master_size fakeram_256x64] 1] + 2 * $macro_halo}]
set die_height $partition_height
set die_width $frozen_width
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {$die_width - 2 * $core_margin}]
if {$column_base + 3 * $sram_pitch > $core_height} {
  error "SRAM columns of [expr {$column_base + 3 * $sram_pitch}] um do not fit a core of $core_height um"
}
if {3 * $sram_width > $core_width} {
  error "SRAM columns and their channel of [expr {3 * $sram_width}] um do not fit a core of $core_width um"
}
set start_utilization [expr {$cell_area / ($core_width * $core_height - $sram_area)}]
puts [format "partition: start utilization %.1f%%" [expr {100 * $start_utilization}]]
puts [format "partition: cells %.0f um2, SRAMs with halos %.0f um2, die %.3f x %.3f um" \
  $cell_area $sram_area $die_width $die_height]
if {$start_utilization > $max_start_utilization} {
  error [format "cells fill %.1f%% of the frozen outline's core, above %.0f%%" \
    [expr {100 * $start_utilization}] [expr {100 * $max_start_utilization}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# The strip under the columns carries the wires from the ports to the logic.
set west_x [expr {$core_margin + $macro_halo}]
set y [expr {$core_margin + $column_base}]
foreach sram $west_column {
  place_macro -macro_name $sram -location [list $west_x $y] -orientation MY
  set y [expr {$y + $sram_pitch}]
}
set y [expr {$core_margin + $column_base}]
foreach sram $east_column {
  lassign [master_size [[[$block findInst $sram] getMaster] getName]] width height
  set east_x [snap_down [expr {$die_width - $core_margin - $macro_halo - $width}] $site_width]
  place_macro -macro_name $sram -location [list $east_x $y] -orientation R0
  set y [expr {$y + $sram_pitch}]
}
foreach sram [concat $west_column $east_column] {
  [$block findInst $sram] setPlacementStatus FIRM
}

# Ports on the south edge from the pin file: the feed towards the west, segment and length streams
# towards the east, clock and reset between them with room on either side
place_pin_file constraints/rke_column.pins
