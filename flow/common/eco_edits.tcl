# ECO edits of a routed level: flavour swaps chosen on extracted wires, written as a list and applied
#
# An edit list has one line an edit, "swap INSTANCE FROM_MASTER TO_MASTER", and '#' comments. The
# masters of a swap share their footprint and pins (the kit's LVT and SLVT cells are drawn alike), so
# the routed wires stay as they are and no new routing is needed.

# The SLVT twin of an LVT master, or "" where the kit has none
# A cell kept from repair by do-not-touch, such as a scan port's repeater, keeps its mark. The swap
# keeps its size, pins and place, so the mark is lifted only for the swap.
proc swap_flavour {inst master_name} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  $inst setDoNotTouch $kept
}

proc slvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} {
    return ""
  }
  return $twin
}

# Cells of a path's data part that an edit may swap: from the launching register to the cell before
# the endpoint, without the clock network, macros, partitions, the endpoint's own cell (its setup
# time belongs to the capture side) and cells marked do-not-touch. The path's pins run from the
# endpoint back to the clock source.
proc path_cells {path_end} {
  set cells {}
  set end_inst [$::block findInst [get_full_name [get_cells -of_objects [$path_end pin]]]]
  set end_name [expr {$end_inst eq "NULL" ? "" : [$end_inst getName]}]
  foreach pin [[$path_end path] pins] {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
      # a port
      continue
    }
    set name [$inst getName]
    if {$name eq $end_name} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      # a path launched by an SRAM or a partition: its clock network follows
      break
    }
    if {![$inst isDoNotTouch] && [lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
    if {[string match */CLK [get_full_name $pin]]} {
      # the launching register's clock pin ends the data part
      break
    }
  }
  return $cells
}

# Worst slacks in the SDC's unit, ps
proc worst_setup_ps {} {
  return [sta::worst_slack -max]
}

proc worst_hold_ps {} {
  return [sta::worst_slack -min]
}

# Swaps LVT cells to SLVT along the setup paths below the margin, a round at a time, and takes back
# each swap whose cell lies on a hold path below the hold margin. Returns the edits as lines.
proc choose_vt_swaps {setup_margin_ps hold_margin_ps rounds max_paths} {
  set edits {}
  set swapped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set before [worst_setup_ps]
    set path_ends [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 \
      -slack_max $setup_margin_ps]
    set round_swaps {}
    foreach path_end $path_ends {
      foreach name [path_cells $path_end] {
        if {[dict exists $swapped $name]} {
          continue
        }
        set inst [$::block findInst $name]
        set from [[$inst getMaster] getName]
        set to [slvt_twin $from]
        if {$to eq ""} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $to]
        dict set swapped $name [list $from $to]
        lappend round_swaps $name
      }
    }
    # hold below its margin: the swapped cells on those paths go back
    set taken_back 0
    set hold_ends [find_timing_paths -path_delay min -group_path_count $max_paths -endpoint_path_count 1 \
      -slack_max $hold_margin_ps]
    foreach path_end $hold_ends {
      foreach name [path_cells $path_end] {
        if {[dict exists $swapped $name]} {
          lassign [dict get $swapped $name] from to
          [$::block findInst $name] swapMaster [[ord::get_db] findMaster $from]
          dict unset swapped $name
          incr taken_back
        }
      }
    }
    puts [format "eco: round %d, %d setup paths under %.1f ps, %d swaps, %d taken back for hold, setup %.1f -> %.1f ps, hold %.1f ps" \
      $round [llength $path_ends] $setup_margin_ps [llength $round_swaps] $taken_back $before [worst_setup_ps] \
      [worst_hold_ps]]
    if {[llength $round_swaps] == 0 || [llength $path_ends] == 0} {
      break
    }
  }
  dict for {name masters} $swapped {
    lassign $masters from to
    lappend edits "swap $name $from $to"
  }
  return $edits
}

# Swaps to SLVT the LVT driver of each output port whose slew at its worst corner lies within
# margin_ps of the port's slew limit, or over it. A port whose driver has no SLVT twin is listed and
# left. Returns the edits as lines.
proc choose_port_slew_swaps {margin_ps} {
  set edits {}
  set limit [sta::max_slew_check_limit]
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set slew [get_property $port slew_max]
    if {$slew < $limit - $margin_ps} {
      continue
    }
    set net [[$::block findBTerm $name] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      puts [format "eco: port %s slew %.1f ps against %.1f ps has no cell driver" $name $slew $limit]
      continue
    }
    set from [[$driver getMaster] getName]
    set to [slvt_twin $from]
    if {$to eq ""} {
      puts [format "eco: port %s slew %.1f ps against %.1f ps, driver %s (%s) has no SLVT twin" $name $slew $limit \
        [$driver getName] $from]
      continue
    }
    swap_flavour $driver $to
    puts [format "eco: port %s slew %.1f ps against %.1f ps, driver %s %s -> %s, now %.1f ps" $name $slew $limit \
      [$driver getName] $from $to [get_property $port slew_max]]
    lappend edits "swap [$driver getName] $from $to"
  }
  return $edits
}

proc write_eco_edits {file_name edits header} {
  set file [open $file_name w]
  puts $file "# ECO edits of [[ord::get_db_block] getName], written by the ECO stage: $header"
  foreach edit $edits {
    puts $file $edit
  }
  close $file
  puts "eco: [llength $edits] edits written to $file_name"
}

# Applies an edit list. An edit that names no instance, or an instance of another master, stops the
# stage: the list no longer belongs to this database.
proc apply_eco_edits {file_name} {
  set file [open $file_name]
  set count 0
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4 || [lindex $line 0] ne "swap"} {
      error "eco: unreadable edit: $line"
    }
    lassign $line - name from to
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $from} {
      error "eco: $name is a [[$inst getMaster] getName], not a $from"
    }
    if {[[ord::get_db] findMaster $to] eq "NULL"} {
      error "eco: no master $to"
    }
    swap_flavour $inst $to
    incr count
  }
  close $file
  puts "eco: $count edits applied from $file_name"
}
