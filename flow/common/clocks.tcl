# SRAM clock pins on the register tree, and the clock figures of a stage

proc is_sram {inst} {
  return [string match fakeram* [[$inst getMaster] getName]]
}

# Takes every SRAM clock pin off the clock port's net and returns the pins.
proc detach_sram_clocks {port} {
  set net [[$::block findBTerm $port] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[is_sram [$iterm getInst]]} {
      lappend pins $iterm
    }
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  puts "clocks: [llength $pins] SRAM clock pins off $port for the tree builder"
  return $pins
}

# Nets of the ungated tree below a port whose loads include register clock pins, each with the
# input net and input pin of its driver. The walk passes buffers only, so a net behind a clock
# gate is never a leaf here.
proc register_tree_leaves {port} {
  set leaves {}
  set queue [list [list [[$::block findBTerm $port] getNet] NULL NULL]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net parent driver
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] $net $iterm]
          }
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers > 0 && $parent ne "NULL"} {
      lappend leaves [list $net $parent $driver]
    }
  }
  return $leaves
}

# Nearest pin of a net to a point: its distance and place, in database units
proc nearest_pin {net x y} {
  set best {-1 0 0}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    if {!$ok} {
      continue
    }
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {[lindex $best 0] < 0 || $distance < [lindex $best 0]} {
      set best [list $distance $pin_x $pin_y]
    }
  }
  return $best
}

# Hangs each SRAM clock pin on the register tree. A clock pin loads as much as fifty registers, so
# each SRAM gets a leaf buffer of its own, fed from the nearest net that feeds leaves at about the
# registers' depth. The buffer stands at that net's nearest pin, so that the feed keeps its load
# and the buffer drives the way to the SRAM. Where that pin is more than twice the reach away, the
# buffer stands halfway, since 50 um of wire behind it slowed the SRAM's edge to 60 ps at typical.
proc attach_sram_clocks {port pins buffer} {
  estimate_parasitics -placement
  set arrivals {}
  set parents {}
  foreach leaf [register_tree_leaves $port] {
    lassign $leaf net parent driver
    set arrival [get_property [get_pins [$driver getName]] arrival_max]
    lappend arrivals $arrival
    set name [$parent getName]
    if {![dict exists $parents $name] || [lindex [dict get $parents $name] 1] < $arrival} {
      dict set parents $name [list $parent $arrival]
    }
  }
  if {[dict size $parents] == 0} {
    error "no leaf of the register tree under $port"
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set candidates {}
  dict for {name entry} $parents {
    lassign $entry net arrival
    if {abs($arrival - $median) <= $::sram_clock_window} {
      lappend candidates $net
    }
  }
  puts [format "clocks: %d of %d leaf feeds within %.0f ps of the median leaf input arrival %.1f ps" \
    [llength $candidates] [dict size $parents] $::sram_clock_window $median]

  set index 0
  foreach iterm $pins {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    if {!$ok} {
      error "no pin shape for the clock of [$inst getName]"
    }
    set best ""
    set best_place {-1 0 0}
    foreach net $candidates {
      set place [nearest_pin $net $pin_x $pin_y]
      if {[lindex $place 0] >= 0 && ([lindex $best_place 0] < 0 || [lindex $place 0] < [lindex $best_place 0])} {
        set best $net
        set best_place $place
      }
    }
    lassign $best_place best_distance x y
    if {$best_distance > 2 * $::sram_clock_reach * $::dbu} {
      set x [expr {($x + $pin_x) / 2}]
      set y [expr {($y + $pin_y) / 2}]
    }
    $iterm connect $best
    insert_buffer -buffer_cell $buffer -load_pins [list [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [to_microns $x] [to_microns $y]] -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
    puts [format "clocks: %s from %s, %.1f um away" [$inst getName] [$best getName] [to_microns $best_distance]]
    incr index
  }
}

# Input pins of the clock network: tree cells, clock gates, registers and SRAMs
proc clock_network_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Skew, latency and, corner by corner, the largest slew at a pin of the clock network
proc report_clocks {stage} {
  set reports $::results/reports
  report_clock_skew -digits 1 > $reports/$stage.clock_skew.txt
  report_clock_latency -digits 1 > $reports/$stage.clock_latency.txt
  set pins [clock_network_pins]
  set file [open $reports/$stage.clock_slew.txt w]
  puts $file "clock network input pins [llength $pins]"
  foreach scene [sta::scenes] {
    set corner [$scene name]
    report_clock_skew -scenes $corner -digits 1 >> $reports/$stage.clock_skew.txt
    report_clock_latency -scenes $corner -digits 1 >> $reports/$stage.clock_latency.txt
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      with_output_to_variable text [list report_slews -scenes $corner -digits 2 $pin]
      foreach {-> slew} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    puts $file [format "%s largest %.1f ps at %s" [expr {[llength $::corners] == 1 ? $::corners : $corner}] \
      $worst $worst_pin]
  }
  close $file

  if {[llength $::env(BLOCKS)] > 0} {
    report_block_balance $stage
  }
}

# Rising-edge clock tree delay of a hardened block at a slew, from its view: {early late}
proc view_insertion {view slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set delays {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $side]
    if {![regexp $pattern $text -> template values]} {
      error "no ${side}_clock_tree_path in $view"
    }
    if {![regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"} $template] $text -> index]} {
      error "no template $template in $view"
    }
    set slews [split $index ,]
    set values [split $values ,]
    set at [expr {[llength $slews] - 2}]
    for {set i 0} {$i < [llength $slews] - 1} {incr i} {
      if {$slew <= [lindex $slews $i+1]} {
        set at $i
        break
      }
    }
    lassign [lrange $slews $at $at+1] x0 x1
    lassign [lrange $values $at $at+1] y0 y1
    lappend delays [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return $delays
}

# Midpoint of the early and late rising-edge arrival of a clock at a pin, empty where none arrives
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# A hardened block's registers sit its view's clock tree delay behind its clock pin. The tree is
# balanced when the level's own registers and SRAMs arrive with them, at every corner.
proc report_block_balance {stage} {
  set blocks $::env(BLOCKS)
  set block_pins {}
  foreach block $blocks {
    foreach inst [get_cells -quiet -filter "ref_name == $block" *] {
      foreach pin [get_pins -of_objects $inst] {
        if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
          lappend block_pins $pin
        }
      }
    }
  }
  set file [open $::results/reports/$stage.clock_balance.txt w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set view_corner [expr {[llength $::corners] == 1 ? $::corners : $corner}]
    set inside_by_clock {}
    foreach pin $block_pins {
      foreach clock_object [all_clocks] {
        set clock [get_name $clock_object]
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival ne ""} {
          break
        }
      }
      with_output_to_variable text [list report_slews -scenes $corner -digits 2 $pin]
      regexp {\^ [0-9.]+:([0-9.]+)} $text -> slew
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set view $::env(BLOCK_VIEWS)/${master}_$view_corner.lib
      lassign [view_insertion $view $slew] early late
      set inside [expr {$arrival + ($early + $late) / 2}]
      puts $file [format "%s %s pin %.1f ps, view %.1f to %.1f ps at %.1f ps slew, registers about %.1f ps" \
        $view_corner [get_full_name $pin] $arrival $early $late $slew $inside]
      dict lappend inside_by_clock $clock $inside
    }
    dict for {clock insides} $inside_by_clock {
      set registers {}
      set srams {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master in $blocks} {
          continue
        }
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival eq ""} {
          continue
        }
        if {[string match fakeram* $master]} {
          lappend srams $arrival
        } else {
          lappend registers $arrival
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      set block_mean [expr {[tcl::mathop::+ {*}$insides] / [llength $insides]}]
      puts $file [format "%s %s own registers %d, mean %.1f ps, %.1f to %.1f ps" $view_corner $clock \
        [llength $registers] $mean [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
      if {[llength $srams] > 0} {
        puts $file [format "%s %s SRAM clocks %d, %.1f to %.1f ps" $view_corner $clock [llength $srams] \
          [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
      }
      puts $file [format "%s %s blocks' registers about %.1f ps, own registers %+.1f ps from them" $view_corner $clock \
        $block_mean [expr {$mean - $block_mean}]]
    }
  }
  close $file
}
