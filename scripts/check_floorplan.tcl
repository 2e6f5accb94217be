# Floorplan and scan targets of one placed level, checked on its DEF and its flow settings

set level $::env(LEVEL)
set def_file $::env(DEF)
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/setup.tcl"}]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set pin_file [expr {[info exists ::env(PIN_FILE)] ? $::env(PIN_FILE) : ""}]
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
set partition_master [expr {[info exists ::env(PARTITION_MASTER)] ? $::env(PARTITION_MASTER) : "rke_column"}]

# Targets of the specification for each level. The utilization is standard-cell area over the core less
# the macros and their halos. Its tolerance of 3 points covers the repair buffers that placement adds to
# the synthesized netlist. Below 60% the outline wastes area, and above 66% the later tree and hold repair
# (7 to 10 points) would push the partition past the density that still routes.
set targets {
  rke_column {signal_layer M6 supply_layer M6 utilization 63.0 tolerance 3.0 pin_edge {south M5} channel {}}
  rke {signal_layer M7 supply_layer M9 utilization {} tolerance {} pin_edge {} channel 12.0}
}
if {![dict exists $targets $level]} {
  puts "FAIL floorplan/$level: no targets for level $level"
  exit 1
}
set target [dict get $targets $level]

# results and the pending list
set results {}
set pending {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  while {[gets $file line] >= 0} {
    set key [lindex [string trim $line] 0]
    if {[string match "floorplan/*" $key]} {
      dict set pending $key [string trim [string range [string trim $line] [string length $key] end]]
    }
  }
  close $file
}

proc result {item passed text} {
  global level
  dict set ::results "floorplan/$level/$item" [list $passed $text]
}

# flow settings, read in a safe interpreter because they are plain assignments
set settings [interp create -safe]
set file [open $settings_file]
$settings eval [read $file]
close $file
proc setting {name {default ""}} {
  if {[$::settings eval [list info exists $name]]} {
    return [$::settings eval [list set $name]]
  }
  return $default
}

# layout
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set ::env(PLATFORM_DIR) $platform_dir
source flow/common/libraries.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc rect_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_of {object} {
  return [rect_of [$object getBBox]]
}

proc clip {rect bounds} {
  lassign $rect x0 y0 x1 y1
  lassign $bounds bx0 by0 bx1 by1
  set x0 [expr {max($x0, $bx0)}]
  set y0 [expr {max($y0, $by0)}]
  set x1 [expr {min($x1, $bx1)}]
  set y1 [expr {min($y1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc grow {rect by} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}

# Area covered by a set of rectangles, on the grid of their edges
proc union_area {rects} {
  if {[llength $rects] == 0} {
    return 0.0
  }
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx0 [lindex $xs $i]
    set cx1 [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy0 [lindex $ys $j]
      set cy1 [lindex $ys $j+1]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $cx0 && $x1 >= $cx1 && $y0 <= $cy0 && $y1 >= $cy1} {
          set area [expr {$area + double($cx1 - $cx0) * ($cy1 - $cy0)}]
          break
        }
      }
    }
  }
  return $area
}

set die [rect_of [$block getDieArea]]
set halo [expr {round([setting macro_halo 0.0] * $dbu)}]

# instances by kind
set macros {}
set logic_cells {}
set physical_cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
    lappend physical_cells $inst
  } else {
    lappend logic_cells $inst
  }
}

# The core is what the rows and macros span, since a floorplan may remove rows where only macros go.
set core {}
foreach object [concat [$block getRows] $macros] {
  set rect [box_of $object]
  if {$core eq {}} {
    set core $rect
  }
  lassign $core x0 y0 x1 y1
  lassign $rect rx0 ry0 rx1 ry1
  set core [list [expr {min($x0, $rx0)}] [expr {min($y0, $ry0)}] [expr {max($x1, $rx1)}] [expr {max($y1, $ry1)}]]
}
if {$core eq {}} {
  puts "FAIL floorplan/$level: $def_file has no rows and no macros"
  exit 1
}

# utilization
set cell_area 0.0
foreach inst $logic_cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set reserved {}
foreach inst $macros {
  set rect [clip [grow [box_of $inst] $halo] $core]
  if {$rect ne {}} {
    lappend reserved $rect
  }
}
lassign $core cx0 cy0 cx1 cy1
set free_area [expr {double($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $reserved]}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set figure [format "%.1f%% (%.0f um2 of cells in %.0f um2 of core less %d macros with %.2f um halos)" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}] [llength $macros] [um $halo]]
set wanted [dict get $target utilization]
if {$wanted eq {}} {
  puts "NOTE floorplan/$level/utilization: $figure, no target at this level"
} else {
  set tolerance [dict get $target tolerance]
  result utilization [expr {abs($utilization - $wanted) <= $tolerance}] "$figure, target $wanted +- $tolerance"
}

# keep-outs, a ring of one halo round each macro with no cell and no free row
set blocked {}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {![$blockage isSoft] && ($density == 0 || $density >= 100)} {
    lappend blocked [box_of $blockage]
  }
}
foreach inst $macros {
  lappend blocked [box_of $inst]
  if {[$inst getHalo] ne "NULL"} {
    set box [$inst getHalo]
    lassign [box_of $inst] x0 y0 x1 y1
    lappend blocked [list [expr {$x0 - [$box xMin]}] [expr {$y0 - [$box yMin]}] [expr {$x1 + [$box xMax]}] [expr {$y1 + [$box yMax]}]]
  }
}
set rows {}
foreach row [$block getRows] {
  lappend rows [box_of $row]
}
set cell_boxes [lmap cell [concat $logic_cells $physical_cells] {box_of $cell}]
set open_rings {}
set crowded_rings {}
if {$halo <= 0} {
  result keepouts 0 "the flow settings give no macro_halo"
} else {
  foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set ring {}
    foreach side [list \
        [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] $x0 [expr {$y1 + $halo}]] \
        [list $x1 [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] \
        [list $x0 [expr {$y0 - $halo}] $x1 $y0] \
        [list $x0 $y1 $x1 [expr {$y1 + $halo}]]] {
      set side [clip $side $core]
      if {$side ne {}} {
        lappend ring $side
      }
    }
    set free 0.0
    foreach side $ring {
      foreach row $rows {
        set part [clip $row $side]
        if {$part eq {}} {
          continue
        }
        set covers {}
        foreach rect $blocked {
          set cover [clip $rect $part]
          if {$cover ne {}} {
            lappend covers $cover
          }
        }
        lassign $part px0 py0 px1 py1
        set free [expr {$free + double($px1 - $px0) * ($py1 - $py0) - [union_area $covers]}]
      }
    }
    if {$free > 0} {
      lappend open_rings [format "%s (%.2f um2 of rows)" [$inst getName] [expr {$free / $dbu / $dbu}]]
    }
    lassign [grow [box_of $inst] $halo] gx0 gy0 gx1 gy1
    set inside 0
    foreach cell $cell_boxes {
      lassign $cell cx0 cy0 cx1 cy1
      if {$cx1 > $gx0 && $cx0 < $gx1 && $cy1 > $gy0 && $cy0 < $gy1} {
        incr inside
      }
    }
    if {$inside > 0} {
      lappend crowded_rings "[$inst getName] ($inside cells)"
    }
  }
  set problems {}
  if {[llength $open_rings]} {
    lappend problems "rows free within the halo of [join $open_rings {, }]"
  }
  if {[llength $crowded_rings]} {
    lappend problems "cells within the halo of [join $crowded_rings {, }]"
  }
  if {[llength $problems]} {
    result keepouts 0 [join $problems "; "]
  } else {
    result keepouts 1 [format "%d macros, each with %.2f um kept free" [llength $macros] [um $halo]]
  }
}

# pins on their edge and layer, in the pin file's order along each edge
proc is_supply {bterm} {
  return [expr {[$bterm getSigType] in {POWER GROUND}}]
}

proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign $rect x0 y0 x1 y1
      lassign $::die dx0 dy0 dx1 dy1
      set edge ""
      if {$y0 <= $dy0} {
        set edge south
      } elseif {$y1 >= $dy1} {
        set edge north
      } elseif {$x0 <= $dx0} {
        set edge west
      } elseif {$x1 >= $dx1} {
        set edge east
      }
      set along [expr {$edge in {south north} ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
      return [list $edge [[$box getTechLayer] getName] $along]
    }
  }
  return {}
}

proc expand_entry {entry} {
  if {[regexp {^(.+)\[(\d+):(\d+)\]$} $entry -> name from to]} {
    set step [expr {$from <= $to ? 1 : -1}]
    set ports {}
    for {set i $from} {$i != $to + $step} {incr i $step} {
      lappend ports "$name\[$i\]"
    }
    return $ports
  }
  if {[$::block findBTerm $entry] ne "NULL"} {
    return [list $entry]
  }
  set bits {}
  set prefix "$entry\["
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[string first $prefix $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set pin_problems {}
set placed_ports 0
if {$pin_file ne ""} {
  set expected {}
  set file [open $pin_file]
  while {[gets $file line] >= 0} {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[lindex $line 0] eq "edge"} {
      lassign $line -> edge layer
      continue
    }
    foreach entry $line {
      set ports [expand_entry $entry]
      if {[llength $ports] == 0} {
        lappend pin_problems "$entry names no port"
      }
      foreach port $ports {
        lappend expected [list $port $edge $layer]
      }
    }
  }
  close $file
  set listed {}
  set last {}
  foreach entry $expected {
    lassign $entry port edge layer
    if {[dict exists $listed $port]} {
      lappend pin_problems "$port listed twice"
      continue
    }
    dict set listed $port 1
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      lappend pin_problems "$port is no port"
      continue
    }
    set place [pin_place $bterm]
    if {$place eq {}} {
      lappend pin_problems "$port is not placed"
      continue
    }
    lassign $place found_edge found_layer along
    if {$found_edge ne $edge || $found_layer ne $layer} {
      lappend pin_problems "$port on $found_edge $found_layer, listed on $edge $layer"
      continue
    }
    if {[dict exists $last $edge] && $along <= [lindex [dict get $last $edge] 0]} {
      lappend pin_problems "$port lies before [lindex [dict get $last $edge] 1] on the $edge edge"
    }
    dict set last $edge [list $along $port]
    incr placed_ports
  }
  foreach bterm [$block getBTerms] {
    if {![is_supply $bterm] && ![dict exists $listed [$bterm getName]]} {
      lappend pin_problems "[$bterm getName] is not in the pin file"
    }
  }
} else {
  lassign [dict get $target pin_edge] edge layer
  foreach bterm [$block getBTerms] {
    if {[is_supply $bterm]} {
      continue
    }
    set place [pin_place $bterm]
    if {$place eq {}} {
      lappend pin_problems "[$bterm getName] is not placed"
      continue
    }
    lassign $place found_edge found_layer
    if {$found_edge ne $edge || $found_layer ne $layer} {
      lappend pin_problems "[$bterm getName] on $found_edge $found_layer, not $edge $layer"
      continue
    }
    incr placed_ports
  }
}
if {[llength $pin_problems]} {
  set shown [lrange $pin_problems 0 9]
  if {[llength $pin_problems] > 10} {
    lappend shown "and [expr {[llength $pin_problems] - 10}] more"
  }
  result pins 0 [join $shown "; "]
} else {
  result pins 1 "$placed_ports ports on their edges and layers[expr {$pin_file ne {} ? ", in the order of $pin_file" : {}}]"
}

# The edge that carries a macro's pins must face logic, that is core with no other macro in front.
proc pin_side {master} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set sides {}
  foreach rect $found {
    lassign $rect x0 y0 x1 y1
    set distances [list west $x0 east [expr {$width - $x1}] south $y0 north [expr {$height - $y1}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -integer -stride 2 -index 1 -decreasing $sides] 0]
}

# where a side of the master lands after the instance's orientation
proc oriented_side {side orient} {
  set vectors {west {-1 0} east {1 0} south {0 -1} north {0 1}}
  lassign [dict get $vectors $side] x y
  switch $orient {
    R0 {set turned [list $x $y]}
    R90 {set turned [list [expr {-$y}] $x]}
    R180 {set turned [list [expr {-$x}] [expr {-$y}]]}
    R270 {set turned [list $y [expr {-$x}]]}
    MY {set turned [list [expr {-$x}] $y]}
    MX {set turned [list $x [expr {-$y}]]}
    MXR90 {set turned [list $y $x]}
    MYR90 {set turned [list [expr {-$y}] [expr {-$x}]]}
  }
  dict for {name vector} $vectors {
    if {$vector eq $turned} {
      return $name
    }
  }
}

set depth [expr {2 * $halo + round(1.0 * $dbu)}]
set orientation_problems {}
foreach inst $macros {
  set side [oriented_side [pin_side [$inst getMaster]] [$inst getOrient]]
  lassign [box_of $inst] x0 y0 x1 y1
  switch $side {
    west {set front [list [expr {$x0 - $depth}] $y0 $x0 $y1]}
    east {set front [list $x1 $y0 [expr {$x1 + $depth}] $y1]}
    south {set front [list $x0 [expr {$y0 - $depth}] $x1 $y0]}
    north {set front [list $x0 $y1 $x1 [expr {$y1 + $depth}]]}
  }
  if {[clip $front $core] ne $front} {
    lappend orientation_problems "[$inst getName] ([$inst getOrient]) has its pins on its $side edge, facing the core boundary"
    continue
  }
  foreach other $macros {
    if {$other ne $inst && [clip $front [box_of $other]] ne {}} {
      lappend orientation_problems "[$inst getName] ([$inst getOrient]) has its pins on its $side edge, facing [$other getName]"
      break
    }
  }
}
if {[llength $macros] == 0} {
  result orientation 0 "no macro found"
} elseif {[llength $orientation_problems]} {
  result orientation 0 [join $orientation_problems "; "]
} else {
  result orientation 1 [format "%d macros with their pins facing %.2f um of free core" [llength $macros] [um $depth]]
}

# routing layers of the flow settings, the ports and the supply wires
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "layer $name is no metal"
  }
  return $number
}
proc top_of {layers} {
  set top 0
  foreach part [split [string map {- " "} $layers] " "] {
    if {$part ne ""} {
      set top [expr {max($top, [layer_number $part])}]
    }
  }
  return $top
}
set signal_limit [layer_number [dict get $target signal_layer]]
set supply_limit [layer_number [dict get $target supply_layer]]
set layer_problems {}
foreach name {signal_layers clock_layers} {
  set value [setting $name]
  if {$value eq ""} {
    lappend layer_problems "the flow settings give no $name"
  } elseif {[top_of $value] > $signal_limit} {
    lappend layer_problems "$name $value reaches above M$signal_limit"
  }
}
set supply_pins [setting supply_pin_layers]
if {$supply_pins eq ""} {
  lappend layer_problems "the flow settings give no supply_pin_layers"
} elseif {[top_of $supply_pins] > $supply_limit} {
  lappend layer_problems "supply pins on $supply_pins, above M$supply_limit"
}
foreach bterm [$block getBTerms] {
  if {[is_supply $bterm]} {
    continue
  }
  set place [pin_place $bterm]
  if {$place ne {} && [regexp {^M\d+$} [lindex $place 1]] && [layer_number [lindex $place 1]] > $signal_limit} {
    lappend layer_problems "port [$bterm getName] on [lindex $place 1]"
  }
}
set supply_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {[regexp {^M(\d+)$} [$layer getName] -> number]} {
        set supply_top [expr {max($supply_top, $number)}]
      }
    }
  }
}
if {$supply_top > $supply_limit} {
  lappend layer_problems "supply wires reach M$supply_top"
}
if {[llength $layer_problems]} {
  result layers 0 [join $layer_problems "; "]
} else {
  result layers 1 "signal and clock routing up to M$signal_limit[expr {$supply_top ? ", supply wires up to M$supply_top" : ", no supply wires yet"}]"
}

# plain channels between the partitions
set channel_limit [dict get $target channel]
if {$channel_limit ne {}} {
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend partitions [concat [box_of $inst] [$inst getName]]
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  set channel_problems {}
  set widths {}
  if {[llength $partitions] < 2} {
    lappend channel_problems "[llength $partitions] partitions found"
  }
  for {set i 1} {$i < [llength $partitions]} {incr i} {
    lassign [lindex $partitions $i-1] ax0 ay0 ax1 ay1 a
    lassign [lindex $partitions $i] bx0 by0 bx1 by1 b
    if {min($ay1, $by1) <= max($ay0, $by0)} {
      lappend channel_problems "$a and $b do not face each other"
      continue
    }
    set width [um [expr {$bx0 - $ax1}]]
    lappend widths [format %.2f $width]
    if {$width > $channel_limit} {
      lappend channel_problems [format "%.2f um between %s and %s" $width $a $b]
    }
  }
  if {[llength $channel_problems]} {
    result channels 0 "[join $channel_problems {; }], at most $channel_limit um"
  } else {
    result channels 1 "channels of [join $widths {, }] um, at most $channel_limit um"
  }
}

# Each scan chain runs from scan_in[k] to scan_out[k] and holds at most 2,000 flops of one clock domain,
# and none ends on a synchronizer's first stage.
proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  # Every cell of one input and one output passes the chain on: buffers, inverters, delay cells, and
  # the clock inverters that repair also puts on data nets.
  return [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the next steps of a chain from a net: scan inputs, partition scan inputs and scan outputs, through repeaters
proc chain_steps {net {depth 0}} {
  set steps {}
  if {$net eq "NULL" || $depth > 20} {
    return $steps
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend steps [list port $index]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $master] && $pin eq "SI"} {
      lappend steps [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend steps [list block $inst $index]
    } elseif {[is_repeater $master]} {
      lappend steps {*}[chain_steps [output_net $inst] [expr {$depth + 1}]]
    }
  }
  return $steps
}

# the port that clocks a flop, back through repeaters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < 50 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$driver findITerm A]
    }
    if {$clock_pin eq "NULL"} {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

set chain_problems {}
set chain_lengths {}
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set flops 0
  set blocks 0
  set step {}
  set last ""
  set domains {}
  set visited {}
  while 1 {
    set steps [chain_steps $net]
    if {[llength $steps] == 0} {
      lappend chain_problems "chain $chain stops after $flops flops"
      break
    }
    if {[llength $steps] > 1} {
      lappend chain_problems "chain $chain forks after $flops flops"
      break
    }
    set step [lindex $steps 0]
    if {[lindex $step 0] eq "port"} {
      if {[lindex $step 1] != $chain} {
        lappend chain_problems "chain $chain ends at scan_out\[[lindex $step 1]\]"
      }
      break
    }
    set inst [lindex $step 1]
    if {[dict exists $visited [$inst getName]]} {
      lappend chain_problems "chain $chain loops at [$inst getName]"
      break
    }
    dict set visited [$inst getName] 1
    if {[lindex $step 0] eq "block"} {
      set net [[$inst findITerm "scan_out\[[lindex $step 2]\]"] getNet]
      set last ""
      incr blocks
      continue
    }
    incr flops
    set last [$inst getName]
    dict set domains [clock_root $inst] 1
    set net [output_net $inst]
  }
  lappend chain_lengths $flops
  if {$flops == 0 && $blocks == 0 && [lindex $step 0] eq "port"} {
    lappend chain_problems "chain $chain holds no flop at this level"
  }
  if {$flops > 2000} {
    lappend chain_problems "chain $chain holds $flops flops"
  }
  if {[dict size $domains] > 1} {
    lappend chain_problems "chain $chain has flops of [join [dict keys $domains] { and }]"
  }
  if {[string match "*sync*stage1*" $last]} {
    lappend chain_problems "chain $chain ends on $last, a synchronizer's first stage"
  }
}
if {$chains == 0} {
  result chains 0 "no scan_in port"
} elseif {[llength $chain_problems]} {
  set shown [lrange $chain_problems 0 9]
  if {[llength $chain_problems] > 10} {
    lappend shown "and [expr {[llength $chain_problems] - 10}] more"
  }
  result chains 0 [join $shown "; "]
} else {
  result chains 1 "$chains chains of [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] flops at this level, partitions' own chains aside"
}

# verdict, with the pending list's rows for this level
set failed 0
set open 0
dict for {key outcome} $results {
  lassign $outcome passed text
  if {$passed && [dict exists $pending $key]} {
    puts "FAIL $key: passes, so its pending row must go ($text)"
    incr failed
  } elseif {$passed} {
    puts "PASS $key: $text"
  } elseif {[dict exists $pending $key]} {
    puts "OPEN $key: $text \[pending: [dict get $pending $key]\]"
    incr open
  } else {
    puts "FAIL $key: $text"
    incr failed
  }
}
dict for {key reason} $pending {
  if {[string match "floorplan/$level/*" $key] && ![dict exists $results $key]} {
    puts "FAIL $key: the pending row names no item of this check"
    incr failed
  }
}
if {$failed} {
  puts "FLOORPLAN CHECK FAIL $level: $failed items"
  exit 1
}
if {$open} {
  puts "FLOORPLAN CHECK OPEN $level: $open items pending"
  exit 0
}
puts "FLOORPLAN CHECK PASS $level"
exit 0
