# Flat timing of the block across its hierarchy, in one mode and one corner: the top's netlist with
# each partition instance as the partition's own netlist, and every level's parasitics

set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file $::env(SDC)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set block_netlist $::env(BLOCK_NETLIST)
set block_spef $::env(BLOCK_SPEF)
set out_dir $::env(OUT_DIR)
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]

# The top's parasitics are extracted once it is routed. Before that they are the flow's estimate
# from placement or global routes, and every figure says so.
set top_parasitics [expr {[info exists ::env(TOP_PARASITICS)] ? $::env(TOP_PARASITICS) : "extracted"}]
if {$top_parasitics eq "extracted"} {
  set basis "extracted parasitics at both levels"
} else {
  set basis "ESTIMATE: top parasitics $top_parasitics, partition parasitics extracted"
}
set top_design rke
set block_design rke_column
set key flat/$mode/$corner

foreach file [list $sdc_file $top_netlist $top_spef $block_netlist $block_spef] {
  if {![file readable $file]} {
    puts "FLAT TIMING FAIL $key: cannot read $file"
    exit 1
  }
}
file mkdir $out_dir

# libraries of the corner, cells and SRAMs; the partition comes from its netlist, never its view
source flow/common/libraries.tcl
foreach lib [concat [corner_cell_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_verilog $block_netlist
read_verilog $top_netlist
link_design -hier $top_design

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $block_design} {
    lappend partitions [get_full_name $cell]
  }
}
if {[llength $partitions] == 0} {
  puts "FLAT TIMING FAIL $key: no instance of $block_design in $top_netlist"
  exit 1
}

# Each partition instance takes the partition's own parasitics under its path.
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $block_spef
}

# Port budgets follow the tree, so the constraints read the clock arrivals with the parasitics in
# place. The loads they set are timed right only once the parasitics are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $block_spef
}

# A net without parasitics would be timed as a bare pin load, so any such net stops the check, where
# it has a load and a timed signal. Spare outputs and constants (ties, case analysis) need none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set file [open $out_dir/annotation.txt w]
puts $file $annotation
close $file
if {![regexp {Found [0-9]+ unannotated drivers} $annotation]} {
  puts "FLAT TIMING FAIL $key: no parasitic annotation report"
  exit 1
}
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] == 0} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] == 0} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  with_output_to_variable arrival [list report_arrival $driver]
  if {[llength $loads] > 0 && [regexp {[rf] -?[0-9]} $arrival]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  puts "FLAT TIMING FAIL $key: [llength $missing] loaded nets without full parasitics, such as\
    [join [lrange $missing 0 4] {, }]; all in $out_dir/annotation.txt"
  exit 1
}

# figures and worst paths
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/hold.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $out_dir/setup_endpoints.txt
report_checks -path_delay min -group_path_count 200 -sort_by_slack -format end > $out_dir/hold_endpoints.txt

# every failing endpoint of each check, for the comparison with a pending row
proc failing_endpoints {delay} {
  with_output_to_variable text {report_checks -path_delay $delay -slack_max -0.0001 -group_path_count 1000000 \
    -endpoint_path_count 1 -format end}
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\s-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}
set failing [dict create setup [failing_endpoints max] hold [failing_endpoints min]]

set summary [open $out_dir/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "basis $basis"
puts $summary "partitions [join $partitions { }]"
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "hold_tns_ps %.1f" $hold_tns]
close $summary

# verdict, with the pending list's rows for this mode and corner
set pending {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  while {[gets $file line] >= 0} {
    set row_key [lindex [string trim $line] 0]
    if {[string match "$key/*" $row_key]} {
      dict set pending $row_key [string trim [string range [string trim $line] [string length $row_key] end]]
    }
  }
  close $file
}
set failed 0
set open 0
foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  set item $key/$check
  set text [format "WNS %.1f ps, TNS %.3f ns (%s)" $wns [expr {$tns / 1000.0}] $basis]
  if {$wns >= 0 && [dict exists $pending $item]} {
    puts "FAIL $item: $text, so its pending row must go"
    incr failed
  } elseif {$wns >= 0} {
    puts "PASS $item: $text"
  } elseif {[dict exists $pending $item]} {
    # A pending row holds the miss to its figure: WNS and TNS no worse, and no failing endpoint that
    # it does not name.
    set reason [dict get $pending $item]
    set endpoints [dict get $failing $check]
    if {![regexp {WNS (-?[0-9.]+) ps} $reason -> row_wns] || ![regexp {TNS (-?[0-9.]+) ns} $reason -> row_tns] ||
        ![regexp {endpoints ([^:;]+)[:;]} $reason -> row_names]} {
      puts "FAIL $item: $text, and its pending row gives no 'WNS X ps', 'TNS Y ns' and 'endpoints A, B:' to hold it to"
      incr failed
    } elseif {[llength $endpoints] == 0} {
      puts "FAIL $item: $text, but no failing endpoint was read from the report"
      incr failed
    } else {
      set row_names [lmap name [split $row_names ,] {string trim $name}]
      set unnamed {}
      foreach name $endpoints {
        if {$name ni $row_names} {
          lappend unnamed $name
        }
      }
      if {$wns < $row_wns - 0.05} {
        puts "FAIL $item: $text, worse than its pending row's WNS $row_wns ps"
        incr failed
      } elseif {$tns / 1000.0 < $row_tns - 0.0005} {
        puts "FAIL $item: $text, worse than its pending row's TNS $row_tns ns"
        incr failed
      } elseif {[llength $unnamed] > 0} {
        puts "FAIL $item: $text, with [llength $unnamed] failing endpoints that its pending row does not name, such as\
          [join [lrange $unnamed 0 4] {, }]"
        incr failed
      } else {
        puts "OPEN $item: $text on [llength $endpoints] endpoints, within its pending row \[pending: $reason\]"
        incr open
      }
    }
  } else {
    puts "FAIL $item: $text"
    incr failed
  }
  dict unset pending $item
}
dict for {item reason} $pending {
  puts "FAIL $item: the pending row names no item of this check"
  incr failed
}
if {$failed} {
  puts "FLAT TIMING FAIL $key: $failed items, paths in $out_dir"
  exit 1
}
if {$open} {
  puts "FLAT TIMING OPEN $key: $open items pending, paths in $out_dir"
  exit 0
}
puts "FLAT TIMING PASS $key"
exit 0
