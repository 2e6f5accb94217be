# Placement stage: timing-driven global placement, repair of slew and load, legal rows

source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_constraints

source $flow_dir/common/procs.tcl
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/place.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

if {[info exists ::env(STAGE_HOOKS)]} {
  source $::env(STAGE_HOOKS)/estimates.tcl
}

# A level may give the placer a seed of its own, for a draw other than the placer's default
set seed_option {}
if {[info exists placement_seed]} {
  set seed_option [list -random_seed $placement_seed]
}
global_placement -timing_driven -density $placement_density \
  -pad_left $cell_padding -pad_right $cell_padding {*}$seed_option

# Cells that a level held in place through global placement move freely from here on
if {[info exists placement_anchors]} {
  foreach inst $placement_anchors {
    $inst setPlacementStatus PLACED
  }
}

# Chains by location from the first placement
source $flow_dir/common/scan.tcl
stitch_scan_chains $results/reports/scan_chains.txt
buffer_scan_enable

# Marks each port's own buffer and the wire between it and the port do-not-touch
proc keep_port_buffers {port_buffer} {
  set count 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set bterm [$::block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[[$inst getMaster] getName] ne $port_buffer} {
      continue
    }
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
    incr count
  }
  puts "place: $count port buffers and their port wires kept from the repairs"
}

# A buffer at every port that switches. Inputs under case analysis get none from buffer_ports,
# so they get one here; inputs that drive nothing yet (scan before insertion) stay bare.
estimate_parasitics -placement
set port_buffer BUFx4_ASAP7_75t_L
buffer_ports -buffer_cell $port_buffer
set index 0
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $port_buffer} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -buffer_name port_buffer_$index -net_name port_net_$index
  incr index
}
# A level may hold each port's buffer and the wire between it and the port out of the repairs
# from here on, so that no timing repair takes the buffer away or buffers the port's wire again
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  keep_port_buffers $port_buffer
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# A level may repair setup here already, ahead of its clock tree
if {[info exists place_repair_timing] && $place_repair_timing} {
  repair_timing -setup -setup_margin 0
}
detailed_placement

# The scan port wires' repeaters keep their legal places from here on. Left movable, the clock
# tree stage's legalization carried the one beside a west-edge scan_out pin up to 135 um away,
# and the port's output slew rose past its limit.
foreach inst [$block getInsts] {
  if {[regexp {^scan_(in|out)_\d+_repeater_\d+$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
foreach room $hold_buffer_rooms {
  odb::dbBlockage_destroy $room
}
check_placement -verbose

source $flow_dir/common/reports.tcl
report_stage 3_place
write_db $results/3_place.odb
write_def $results/3_place.def

# Congestion as the router will find it, for the stage report only
global_route -allow_congestion -verbose -congestion_report_file $results/reports/3_place.congestion.rpt
