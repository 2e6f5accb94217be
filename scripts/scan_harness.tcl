# Writes the scan shift testbench of a netlist from its chain report.
# Usage: tclsh scripts/scan_harness.tcl NETLIST TOP REPORT OUT [PARTITION_REPORT]

lassign $argv netlist top report_file out_file partition_report

# chains of a report: port, clock, flops and inversions, or the partition chain it runs through
proc read_chains {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) flops (\d+) inversions (\d+)$} $line -> port clock flops inversions]} {
      dict set chains $port [list $clock $flops $inversions]
    } elseif {[regexp {^chain (\d+) partition (\S+) chain (\d+)$} $line -> port instance chain]} {
      dict set chains $port [list partition $instance $chain]
    }
  }
  close $file
  return $chains
}

# ports of the netlist's top module
set ports {}
set file [open $netlist]
set inside 0
while {[gets $file line] >= 0} {
  if {[regexp "^module $top\[ (\]" $line]} {
    set inside 1
    continue
  }
  if {!$inside} {
    continue
  }
  if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range msb lsb name]} {
    lappend ports [list $name $direction [expr {$range eq "" ? 0 : abs($msb - $lsb) + 1}]]
  } elseif {[regexp {^\s*(wire|endmodule|[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\()} $line] && [llength $ports]} {
    break
  }
}
close $file
if {[llength $ports] == 0} {
  puts stderr "no module $top in $netlist"
  exit 1
}

set chains [read_chains $report_file]
set partition_chains {}
if {$partition_report ne ""} {
  set partition_chains [read_chains $partition_report]
}

# chain lengths and inversions, through the partitions where the top's ports reach them
set rows {}
set clocks {}
dict for {port chain} $chains {
  if {[lindex $chain 0] eq "partition"} {
    lassign $chain -> instance inner
    if {![dict exists $partition_chains $inner]} {
      puts stderr "chain $port runs through $instance chain $inner, which the partition report lacks"
      exit 1
    }
    lassign [dict get $partition_chains $inner] clock flops inversions
    set name "$instance chain $inner"
  } else {
    lassign $chain clock flops inversions
    set name "$clock"
  }
  if {$flops == 0} {
    puts stderr "chain $port holds no flop"
    exit 1
  }
  lappend rows [list $port $flops [expr {$inversions % 2}] $name]
  dict set clocks $clock 1
}
if {[llength $rows] == 0} {
  puts stderr "$report_file lists no chain"
  exit 1
}
set rows [lsort -integer -index 0 $rows]
set longest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]
set cycles [expr {2 * $longest + 16}]

set out [open $out_file w]
puts $out "// Scan shift testbench of $top, written by scripts/scan_harness.tcl from $report_file"
puts $out "`timescale 1ns/1ps"
puts $out "module scan_shift_tb;"
puts $out ""
puts $out "  localparam int CHAINS = [llength $rows];"
puts $out "  localparam int CYCLES = $cycles;"
puts $out "  localparam int PORT \[CHAINS\] = '{[join [lmap row $rows {lindex $row 0}] {, }]};"
puts $out "  localparam int LENGTH \[CHAINS\] = '{[join [lmap row $rows {lindex $row 1}] {, }]};"
puts $out "  localparam bit INVERTS \[CHAINS\] = '{[join [lmap row $rows {lindex $row 2}] {, }]};"
set names [lmap row $rows {format {"%s"} [lindex $row 3]}]
puts $out "  localparam string ROUTE \[CHAINS\] = '{[join $names {, }]};"
puts $out ""
foreach port $ports {
  lassign $port name direction width
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {$direction eq "input"} {
    puts $out "  logic ${range}$name = '0;"
  } else {
    puts $out "  wire ${range}$name;"
  }
}
puts $out ""
puts $out "  $top dut ("
puts $out [join [lmap port $ports {format "    .%s(%s)" [lindex $port 0] [lindex $port 0]}] ",\n"]
puts $out "  );"
puts $out ""
puts $out "  // every chain clock at the shift rate, in phase"
foreach clock [dict keys $clocks] {
  puts $out "  always #5 $clock = ~$clock;"
}
puts $out [string map [list TOP $top CLOCK [lindex [dict keys $clocks] 0]] {
  bit sent [CHAINS][CYCLES];
  int errors [CHAINS];
  int first_error [CHAINS];
  int failed;

  // Bits enter before each rising edge and a chain of LENGTH flops gives each one back
  // LENGTH edges later, complemented once for every inversion.
  initial begin
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_error[chain] = -1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        sent[chain][cycle] = 1'($urandom_range(1, 0));
      end
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && scan_out[PORT[chain]] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTS[chain])) begin
          if (errors[chain] == 0) begin
            first_error[chain] = cycle;
          end
          errors[chain]++;
        end
        scan_in[PORT[chain]] = sent[chain][cycle];
      end
      @(negedge CLOCK);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("PASS chain %0d (%s): %0d flops, %0d bits out as sent%s", PORT[chain], ROUTE[chain],
          LENGTH[chain], CYCLES - LENGTH[chain], INVERTS[chain] ? ", inverted" : "");
      end else begin
        $display("FAIL chain %0d (%s): %0d flops, %0d of %0d bits wrong, first at cycle %0d", PORT[chain], ROUTE[chain],
          LENGTH[chain], errors[chain], CYCLES - LENGTH[chain], first_error[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS TOP: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL TOP: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule}]
close $out
