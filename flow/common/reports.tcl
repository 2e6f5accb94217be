# Figures of a stage: timing, area, utilization and, once placed, congestion

# Wires are estimated from the placement or the global routes, or were extracted by the caller.
proc report_stage {stage {parasitics placement}} {
  set reports $::results/reports
  file mkdir $reports

  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  set file [open $reports/$stage.summary.txt w]
  puts $file "wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $file "tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $file "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
  puts $file "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"

  # each corner alone, setup and hold
  if {[llength $::corners] > 1} {
    foreach scene [sta::scenes] {
      set corner [$scene name]
      foreach {side name} {max setup min hold} {
        puts $file [format "%s_%s_wns_ps %.1f" $name $corner [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]
        puts $file [format "%s_%s_tns_ps %.1f" $name $corner \
          [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
      }
    }
  }
  set cells 0
  set slvt_cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set size [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr cells
      set area [expr {$area + $size}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
  set core [$::block getCoreArea]
  set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]

  # Rows are cut round the macros and their halos, so their area is the core less those.
  set row_area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [to_microns [$box dx]] * [to_microns [$box dy]]}]
  }
  puts $file "cells $cells"
  puts $file "slvt_pct [format %.1f [expr {100.0 * $slvt_cells / max(1, $cells)}]]"
  puts $file "cell_area_um2 [format %.1f $area]"
  puts $file "macro_area_um2 [format %.1f $macro_area]"
  puts $file "core_area_um2 [format %.1f $core_area]"
  puts $file "row_area_um2 [format %.1f $row_area]"
  puts $file "utilization_pct [format %.1f [expr {100.0 * $area / $row_area}]]"
  close $file

  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/$stage.setup.txt
  report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $reports/$stage.endpoints.txt
  report_checks -path_delay min -group_path_count 50 -sort_by_slack -format end > $reports/$stage.hold.txt
  report_design_area > $reports/$stage.area.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.txt

  # The flow's tools may add reports of their own.
  if {[info exists ::env(REPORT_HOOK)]} {
    source $::env(REPORT_HOOK)
  }
}
