# Copies a netlist with one chain cut short: the flop in the middle of the chain takes its scan
# input from its predecessor's, so the predecessor drops out of the chain.
# Usage: tclsh tests/cases/scan_shift_broken/break_chain.tcl NETLIST REPORT CHAIN OUT

lassign $argv netlist report_file chain out_file

set order {}
set file [open $report_file]
set inside 0
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> port]} {
    set inside [expr {$port == $chain}]
  } elseif {$inside && [string match "  *" $line]} {
    lappend order [string trim $line]
  }
}
close $file
if {[llength $order] < 3} {
  puts stderr "chain $chain has [llength $order] flops in $report_file"
  exit 1
}

# netlist name of a flop: plain, or escaped and ended by a space
proc netlist_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    return "$name "
  }
  return "\\$name "
}

set file [open $netlist]
set text [read $file]
close $file

# the scan input's net of an instance, with its place in the text
proc scan_input {name} {
  set start [string first " [netlist_name $name]" $::text]
  if {$start < 0} {
    puts stderr "no instance $name in the netlist"
    exit 1
  }
  set end [string first ");" $::text $start]
  set pin [string first ".SI(" $::text $start]
  if {$pin < 0 || $pin > $end} {
    puts stderr "$name has no scan input in the netlist"
    exit 1
  }
  set from [expr {$pin + 4}]
  set to [expr {[string first ")" $::text $from] - 1}]
  return [list $from $to [string range $::text $from $to]]
}

set middle [expr {[llength $order] / 2}]
set skipped [lindex $order [expr {$middle - 1}]]
set taker [lindex $order $middle]
set net [lindex [scan_input $skipped] 2]
lassign [scan_input $taker] from to old
set text [string replace $text $from $to $net]
set file [open $out_file w]
puts -nonewline $file $text
close $file
puts "chain $chain: $taker takes its scan input from $net in place of $old, so $skipped drops out"
