# Synthesis of one level at the slow corner, for gatesyn

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
source $::env(FLOW_DIR)/common/libraries.tcl

set_thread_count $::env(THREADS)

# The kit's cells set the units, so they come before the macros.
foreach lib [corner_cell_libs slow] {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
set_dont_use $dont_use_cells

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# A floorplan of the die, where the flow gives one, for a rough layout of the logic
if {[info exists ::env(SYNTH_FLOORPLAN)]} {
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach block $::env(BLOCKS) {
    read_lef $::env(BLOCK_VIEWS)/$block.lef
  }
  read_def $::env(SYNTH_FLOORPLAN)
}

# Hardened partitions stay instances, timed by their views.
set blackboxes {}
foreach block $::env(BLOCKS) {
  lappend blackboxes -blackbox $block
}
read_rtl -top $design {*}$blackboxes {*}$::env(RTL_FILES)

# Registers pair by name with the RTL for sign-off's register check, and never hold their complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SDC_SOURCE_DIR) $::env(SDC_FILE)

# Clock gates of the RTL stay, also one whose enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}
synthesize
report_results
report_cell_usage

# Cell counts by kind and Vt, for the run table
set counts [dict create cells 0 registers 0 macros 0 LVT 0 SLVT 0 area 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || $master in $::env(BLOCKS)} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + [get_property $cell area]}]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
    dict incr counts registers
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_L $master]} {
    dict incr counts LVT
  }
}
set report [open $results/reports/synth_cells.txt w]
dict for {name value} $counts {
  puts $report [format "%-10s %s" $name $value]
}
puts $report [format "%-10s %.1f%%" slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
close $report

write_netlist $results/1_synth.v
