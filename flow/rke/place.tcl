# Top placement settings

set placement_density 0.35

# The placer's seed is 2 unless PLACEMENT_SEED gives another; the choice of draw is in the run
# record Top setup by class, section The final layout. The stage's key does not hold the variable,
# so another seed needs a build folder of its own.
set placement_seed 2
if {[info exists ::env(PLACEMENT_SEED)]} {
  set placement_seed $::env(PLACEMENT_SEED)
}

# setup repair at placement, ahead of the clock tree
set place_repair_timing 1
set cell_padding 1
set slew_margin 10
set cap_margin 10

# Strips beside the SRAM pin edges, lifted after placement for the hold buffers. A strip of 1.5 um
# holds about 700 of the smallest buffers, and an SRAM has at most 74 inputs that need about five.
set hold_buffer_width 1.5
set hold_buffer_rooms {}
foreach sram [instances_of fakeram_256x64] {
  lappend hold_buffer_rooms [hold_buffer_room $sram $macro_halo $hold_buffer_width]
}

# Beat slots at the feed pins. Each register that drives a partition's feed pin (a slot's output
# chunk, byte count, kind, valid and end flags) is held under the pins, in rows just below the
# partition's south edge, through global placement, and moves freely from the repairs on. Left
# free, the placer keeps the four slots by the input register, and the feed paths to the far
# partitions then cross up to 300 um and lead the global route's misses.
proc driving_register {net} {
  for {set hops 0} {$hops < 4 && $net ne "NULL"} {incr hops} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      return $inst
    }
    # the scan flops have only QN, so a register reaches its pin through an inverter
    if {![regexp {^(INV|BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set row_height [to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set placement_anchors {}
foreach column [instances_of rke_column] {
  set partition [$block findInst $column]
  set sources {}
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match feed_* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach register [driving_register $net] {
      lappend sources [list [to_microns [[$iterm getBBox] xMin]] $register]
    }
  }
  if {[llength $sources] == 0} {
    error "no register drives the feed pins of $column"
  }
  set sources [lsort -real -index 0 $sources]
  set registers {}
  foreach source $sources {
    if {[lsearch -exact $registers [lindex $source 1]] < 0} {
      lappend registers [lindex $source 1]
    }
  }

  # rows from the partition's halo down, as wide as its feed pins
  set from [lindex $sources 0 0]
  set to [lindex $sources end 0]
  set top [snap_down [expr {[to_microns [[$partition getBBox] yMin]] - $macro_halo}] $row_height]
  set width [to_microns [[[lindex $registers 0] getMaster] getWidth]]
  set columns [expr {max(1, int(($to - $from) / $width))}]
  set index 0
  foreach register $registers {
    set x [expr {$from + ($index % $columns) * $width}]
    set y [expr {$top - $row_height * (1 + $index / $columns)}]
    $register setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $register setPlacementStatus FIRM
    lappend placement_anchors $register
    incr index
  }
  puts [format "place: %d registers held under the feed pins of %s, x %.1f to %.1f um" \
    [llength $registers] $column $from $to]
}

# The feed registers start under their pins and then move freely. Over three draws each on the
# netlist of 4ba2790, holding them through global placement left the routed top at -34.4 and
# -64.3 ps after the ECO stage (the third stopped at -182.2 ps at the global route), and leaving
# them free at -14.7, +15.9 and +2.3 ps (run record Top setup by class).
set hold_feed_registers 0
if {!$hold_feed_registers} {
  foreach inst $placement_anchors {
    $inst setPlacementStatus PLACED
  }
  set placement_anchors {}
  puts "place: feed registers left free"
}

# The port buffers and their port wires are do-not-touch from the first repair on. On the layout
# of 2fb636c the placement stage's timing repair took the buffer of the input pwrite away and
# rebuffered the port's wire, and the routed top had that port without its own buffer.
set keep_port_buffers 1
