# Scan flops, chains stitched by location, and the scan enable's buffer tree

# Chain ports of each level by clock, as the RTL declares them. The top's other scan ports run
# through the partitions.
set scan_chain_ports {
  rke_column {clk {0 1 2 3 4 5 6 7}}
  rke {clk {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47 48} pclk {49}}
}
set scan_chain_limit 2000

# A chain climbs the west half of its stripe and comes down the east half, row band by row band.
set scan_band_height 4.32

set scan_enable_leaf_buffer BUFx4_ASAP7_75t_L
set scan_enable_buffer BUFx12_ASAP7_75t_L
set scan_enable_fanout 24
set scan_enable_upper_fanout 8
set scan_enable_reach 80

# Strong repeaters on a scan port's wire, one for every reach of it. Repair buffered the wires from
# the west-edge pins to the east partition's chains with weak cells every 35 um, and resized
# repeaters that it was free to change, so these are kept as they are.
set scan_port_buffer BUFx12_ASAP7_75t_L
set scan_port_reach 80

proc scan_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name in [$::block getName]"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc is_repeater_cell {master} {
  return [expr {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]}]
}

proc is_tie_cell {master} {
  return [string match TIE* [$master getName]]
}

proc box_center {object} {
  set box [$object getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Every DFFHQN takes the SDFH of its size and Vt, on the same nets. The SDFH has only QN, as the
# DFFHQN, and no reset. Test pins stay open until the chains are stitched.
proc swap_scan_flops {} {
  set swapped 0
  foreach inst [$::block getInsts] {
    if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> variant]} {
      continue
    }
    set master [[ord::get_db] findMaster SDFH$variant]
    if {$master eq "NULL"} {
      error "no scan flop SDFH$variant for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $::block $master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
}

# The port that clocks a flop, back through buffers and clock gates
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < 50 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver [$driver getInst]
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found for [$inst getName]"
}

# Units in rows of bands, each band walked in turn from the side the last one ended on
proc serpentine {units upward} {
  set bands {}
  foreach unit $units {
    dict lappend bands [expr {int([lindex $unit 1] / $::scan_band_height)}] $unit
  }
  set order [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set order [lreverse $order]
  }
  set names {}
  set eastward 1
  foreach band $order {
    set walk [lsort -real -index 0 [dict get $bands $band]]
    if {!$eastward} {
      set walk [lreverse $walk]
    }
    foreach unit $walk {
      lappend names {*}[lindex $unit 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $names
}

# A port's driver goes if it is only a tie or a buffer of one, as the RTL ties scan_out low.
proc remove_tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![is_tie_cell $master] && ![is_repeater_cell $master]} {
      error "[$net getName] is driven by [$inst getName], not by a tie"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_tie_driver $input
    }
  }
  odb::dbNet_destroy $net
}

# Partition scan inputs that a net reaches, through the buffers that placement put in
proc partition_scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} {
      lappend found [list [$inst getName] $chain]
    } elseif {[is_repeater_cell $master] && [$inst getFirstOutput] ne "NULL"} {
      lappend found {*}[partition_scan_inputs [[$inst getFirstOutput] getNet]]
    }
  }
  return $found
}

# Chains of each clock in stripes of equal flop counts, west to east in port order, and the
# report of their order. A synchronizer's two stages stay together, first stage ahead, so the
# first stage feeds its second stage alone and never ends a chain.
proc stitch_scan_chains {report_file} {
  set plan [dict get $::scan_chain_ports [$::block getName]]
  set enable_net [scan_port_net scan_en]

  set flops {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      dict set flops [$inst getName] $inst
    }
  }

  # units of one flop, or a synchronizer's two stages
  set units {}
  dict for {name inst} $flops {
    set first [string map {.stage2 .stage1} $name]
    set second [string map {.stage1 .stage2} $name]
    if {$first ne $name && [dict exists $flops $first]} {
      continue
    }
    if {$second ne $name && [dict exists $flops $second]} {
      set names [list $name $second]
    } else {
      set names [list $name]
    }
    set clock [scan_clock_root $inst]
    if {![dict exists $plan $clock]} {
      error "$name is clocked by $clock, which has no chains"
    }
    dict lappend units $clock [list {*}[box_center $inst] $names]
  }

  set report [open $report_file w]
  set lengths {}
  dict for {clock ports} $plan {
    set clock_units [lsort -real -index 0 [dict get $units $clock]]
    set total 0
    foreach unit $clock_units {
      incr total [llength [lindex $unit 2]]
    }
    set count [llength $ports]
    if {$total > $count * $::scan_chain_limit} {
      error "scan: $total flops on $clock overfill $count chains of $::scan_chain_limit"
    }

    # stripes of equal counts
    set stripes {}
    set stripe {}
    set taken 0
    foreach unit $clock_units {
      lappend stripe $unit
      incr taken [llength [lindex $unit 2]]
      if {$taken >= double($total) * ([llength $stripes] + 1) / $count} {
        lappend stripes $stripe
        set stripe {}
      }
    }
    if {[llength $stripe]} {
      lappend stripes $stripe
    }

    if {[llength $stripes] != $count} {
      error "$total flops on $clock fill [llength $stripes] of $count chains"
    }
    foreach port $ports stripe $stripes {
      set middle [lindex [lsort -real [lmap unit $stripe {lindex $unit 0}]] [expr {[llength $stripe] / 2}]]
      set west {}
      set east {}
      foreach unit $stripe {
        if {[lindex $unit 0] < $middle} {
          lappend west $unit
        } else {
          lappend east $unit
        }
      }
      set order [concat [serpentine $west 1] [serpentine $east 0]]

      # scan_in, each flop's QN to the next one's SI, the last QN to scan_out
      set net [scan_port_net "scan_in\[$port\]"]
      foreach name $order {
        set inst [dict get $flops $name]
        [$inst findITerm SI] connect $net
        [$inst findITerm SE] connect $enable_net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $::block "scan_net_[incr ::scan_open_outputs]"]
          $output connect $net
        }
      }
      set bterm [$::block findBTerm "scan_out\[$port\]"]
      set tied [$bterm getNet]
      if {$tied ne "NULL"} {
        $bterm disconnect
        remove_tie_driver $tied
      }
      $bterm connect $net

      # Every flop drives its successor from QN, so a chain inverts once a flop.
      puts $report "chain $port clock $clock flops [llength $order] inversions [llength $order]"
      foreach name $order {
        puts $report "  $name"
      }
      lappend lengths [llength $order]
    }
  }

  # scan ports that reach a partition's own chain
  foreach bterm [$::block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach input [partition_scan_inputs [$bterm getNet]] {
      puts $report "chain $port partition [lindex $input 0] chain [lindex $input 1]"
    }
  }
  close $report
  puts "scan: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

  set repeaters 0
  set wires 0
  foreach bterm [$::block getBTerms] {
    if {[regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} {
      set added [repeat_port_wire $bterm]
      if {$added > 0} {
        incr repeaters $added
        incr wires
      }
    }
  }
  puts "scan: $repeaters repeaters on $wires scan port wires"
}

# Buffers that timing-driven placement put on a scan port's wire, up to the chain's first load of an
# input or back to the chain's last driver of an output. Their pins join the port's net.
proc remove_port_buffers {net input} {
  while 1 {
    if {$input} {
      set loads [$net getITerms]
      if {[llength $loads] != 1} {
        return
      }
      set buffer [[lindex $loads 0] getInst]
      if {![is_repeater_cell [$buffer getMaster]]} {
        return
      }
      set other [[$buffer getFirstOutput] getNet]
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 1} {
        return
      }
      set buffer [$driver getInst]
      if {![is_repeater_cell [$buffer getMaster]]} {
        return
      }
      set other [[$buffer findITerm A] getNet]
    }
    set pins {}
    foreach iterm [$other getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend pins $iterm
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $other
    foreach iterm $pins {
      $iterm connect $net
    }
  }
}

# Repeaters on the line from a scan port to the far end of its wire: the chain's first load for an
# input, its last driver for an output. The port keeps its net, and the pins at the far end move
# to a net of their own. Returns the number of repeaters.
proc repeat_port_wire {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    return 0
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  remove_port_buffers $net $input
  if {$input} {
    set far [lindex [$net getITerms] 0]
  } else {
    set far [$net getFirstOutput]
    if {$far eq "NULL"} {
      return 0
    }
  }
  lassign [$far getAvgXY] ok far_x far_y
  if {!$ok} {
    error "no pin shape for [[$far getInst] getName] on [$net getName]"
  }
  set far_x [to_microns $far_x]
  set far_y [to_microns $far_y]
  lassign [box_center $bterm] port_x port_y
  set count [expr {int(ceil((abs($far_x - $port_x) + abs($far_y - $port_y)) / $::scan_port_reach)) - 1}]
  if {$count < 1} {
    return 0
  }

  regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction chain
  set name "scan_${direction}_${chain}_repeater"
  set far_net [odb::dbNet_create $::block "${name}_far"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $far_net
  }

  # repeaters in signal order, numbered from the port
  set master [[ord::get_db] findMaster $::scan_port_buffer]
  set order {}
  for {set index 1} {$index <= $count} {incr index} {
    lappend order $index
  }
  if {$input} {
    set from $net
    set to $far_net
  } else {
    set order [lreverse $order]
    set from $far_net
    set to $net
  }
  set previous $from
  set kept_cells {}
  set kept_nets {}
  foreach index $order {
    set share [expr {double($index) / ($count + 1)}]
    set buffer [odb::dbInst_create $::block $master "${name}_$index"]
    [$buffer findITerm A] connect $previous
    if {$index == [lindex $order end]} {
      set output $to
    } else {
      set output [odb::dbNet_create $::block "${name}_${index}_net"]
    }
    [$buffer findITerm Y] connect $output
    set x [expr {$port_x + $share * ($far_x - $port_x)}]
    set y [expr {$port_y + $share * ($far_y - $port_y)}]
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    lappend kept_cells [$buffer getName]
    if {$output ne $to} {
      lappend kept_nets [$output getName]
    }
    set previous $output
  }
  set_dont_touch [get_cells $kept_cells]
  if {[llength $kept_nets]} {
    set_dont_touch [get_nets $kept_nets]
  }
  return $count
}

# Loads in groups of at most the fanout, cut across their longer side in proportion to the
# groups that each side takes
proc split_loads {loads fanout} {
  set count [llength $loads]
  if {$count <= $fanout} {
    return [list $loads]
  }
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
    [split_loads [lrange $sorted $cut end] $fanout]]
}

# A buffer at a given place that drives a group of loads from a net of its own, with its input on
# the scan enable's root net until the next level takes it. A load beyond the reach gets repeaters.
proc drive_group {group master name x y root} {
  set buffer [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block "${name}_net"]
  set index 0
  foreach load $group {
    set iterm [lindex [repeat_load $load $x $y "${name}_repeater_[incr index]" $root] 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $root
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

# Repeaters on the line from a load back to its driver's place, one for every reach of wire.
# Returns the load that the driver then takes.
proc repeat_load {load x y name root} {
  lassign $load -> load_x load_y
  set repeaters [expr {int(ceil((abs($x - $load_x) + abs($y - $load_y)) / $::scan_enable_reach)) - 1}]
  set master [[ord::get_db] findMaster $::scan_enable_buffer]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set share [expr {double($index) / ($repeaters + 1)}]
    set load [drive_group [list $load] $master "${name}_$index" \
      [expr {$load_x + $share * ($x - $load_x)}] [expr {$load_y + $share * ($y - $load_y)}] $root]
    incr ::scan_enable_repeaters
  }
  return $load
}

# Buffer tree of the scan enable, built bottom up from the clusters of its loads. Above the leaves
# strong buffers drive only a few others each, and repeaters carry every long wire, the port's to
# the root too, since repair leaves the net alone under case analysis.
proc buffer_scan_enable {} {
  set root [scan_port_net scan_en]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[box_center $iterm]]
    }
  }
  set sinks [llength $loads]
  set ::scan_enable_repeaters 0
  set fanout $::scan_enable_fanout
  set level 0
  set buffers 0
  while 1 {
    set groups [split_loads $loads $fanout]
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $::scan_enable_leaf_buffer : $::scan_enable_buffer}]]
    set next {}
    set index 0
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      lappend next [drive_group $group $master "scan_enable_buffer_${level}_$index" $x $y $root]
      incr index
      incr buffers
    }
    set loads $next
    set fanout $::scan_enable_upper_fanout
    incr level
    if {[llength $groups] == 1} {
      break
    }
  }

  # the port's wire to the root
  lassign [box_center [$::block findBTerm scan_en]] port_x port_y
  repeat_load [lindex $loads 0] $port_x $port_y scan_enable_port_repeater $root
  puts "scan: scan_en reaches $sinks pins through $buffers buffers in $level levels and $::scan_enable_repeaters repeaters"
}
