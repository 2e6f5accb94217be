# Procedures of the layout stages at both levels: units, queries, pins and keep-outs

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc to_microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Standard-cell area of the netlist in um2
proc standard_cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# Instances of a master, in name order, optionally only those whose name holds a word
proc instances_of {master_name {word ""}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && ($word eq "" || [string first $word [$inst getName]] >= 0)} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
}

# Ports of a pin list entry: a port, one bit, or a range written as name[from:to] in placing order
proc expand_ports {entry} {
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
  if {[llength $bits] == 0} {
    error "pin list names $entry, which is no port of [$::block getName]"
  }
  set ports {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ports [lindex $bit 1]
  }
  return $ports
}

# M5 strap columns of the core grid as x intervals, widened by a pin's clearance
proc strap_columns {} {
  set core [$::block getCoreArea]
  set core_lx [to_microns [$core xMin]]
  set core_ux [to_microns [$core xMax]]
  set clearance 0.036
  set columns {}
  set x [expr {$core_lx + $::m5_strap_offset}]
  while {$x < $core_ux} {
    set from [expr {$x - $::m5_strap_width / 2 - $clearance}]
    set to [expr {$x + 1.5 * $::m5_strap_width + $::m5_strap_spacing + $clearance}]
    lappend columns [list $from $to]
    set x [expr {$x + $::strap_pitch}]
  }
  return $columns
}

# Places ports in order, spread evenly over the free tracks of an edge between two distances from
# its start (the west end of the south and north edges, the south end of the west and east edges).
# Tracks inside the blocked intervals are skipped.
proc spread_pins {ports edge layer from to {blocked {}}} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set die [$::block getDieArea]
  set width [to_microns [$die dx]]
  set height [to_microns [$die dy]]
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {south north}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set free {}
  foreach track $tracks {
    set along [to_microns $track]
    if {$along < $from || $along > $to} {
      continue
    }
    set open 1
    foreach interval $blocked {
      if {$along >= [lindex $interval 0] && $along <= [lindex $interval 1]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free $along
    }
  }
  if {[llength $free] < 2 * $count} {
    error "$count ports on the $edge edge find only [llength $free] free $layer tracks"
  }
  set index 0
  foreach port $ports {
    if {[$::block findBTerm $port] eq "NULL"} {
      error "no port $port in [$::block getName]"
    }
    set along [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
    switch $edge {
      south {set location [list $along 0]}
      north {set location [list $along $height]}
      west {set location [list 0 $along]}
      east {set location [list $width $along]}
      default {error "unknown edge $edge"}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Pin file: "edge SIDE LAYER FROM TO" opens a group whose ports follow, one entry or more a line,
# placed in order along the edge between the shares FROM and TO of its length.
proc place_pin_file {path} {
  set die [$::block getDieArea]
  set lengths [dict create south [to_microns [$die dx]] north [to_microns [$die dx]] \
    west [to_microns [$die dy]] east [to_microns [$die dy]]]
  set groups {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[lindex $line 0] eq "edge"} {
      lassign $line -> edge layer from to
      lappend groups [list $edge $layer $from $to {}]
      continue
    }
    if {[llength $groups] == 0} {
      error "$path: ports before the first edge line"
    }
    set group [lindex $groups end]
    set ports [lindex $group 4]
    foreach entry $line {
      lappend ports {*}[expand_ports $entry]
    }
    lset groups end 4 $ports
  }
  close $file
  set placed 0
  foreach group $groups {
    lassign $group edge layer from to ports
    set length [dict get $lengths $edge]
    if {$edge in {south north}} {
      set blocked [strap_columns]
    } else {
      set blocked {}
    }
    spread_pins $ports $edge $layer [expr {$from * $length}] [expr {$to * $length}] $blocked
    incr placed [llength $ports]
  }
  set total [llength [$::block getBTerms]]
  if {$placed != $total} {
    error "$path places $placed of the $total ports"
  }
}

# A strip beside an SRAM's pin edge, past its halo, stays free of cells while they are placed, and
# is lifted afterwards for the hold buffers on the SRAM's inputs. Returns the blockage.
proc hold_buffer_room {inst_name halo width} {
  set inst [$::block findInst $inst_name]
  set box [$inst getBBox]
  set ly [to_microns [$box yMin]]
  set uy [to_microns [$box yMax]]
  if {[$inst getOrient] in {MY R180}} {
    set from [expr {[to_microns [$box xMax]] + $halo}]
    set to [expr {$from + $width}]
  } else {
    set to [expr {[to_microns [$box xMin]] - $halo}]
    set from [expr {$to - $width}]
  }
  return [create_blockage -region [list $from $ly $to $uy]]
}
