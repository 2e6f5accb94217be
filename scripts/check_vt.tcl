# SLVT share of one level's cells, counted on its placed or final DEF

set level $::env(LEVEL)
set def_file $::env(DEF)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]

# The specification limits SLVT to 25% of the cells of each partition and of the top, for leakage.
set slvt_limit 25.0

# layout, with the RVT cells too so that a DEF holding them still reads
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set ::env(PLATFORM_DIR) $platform_dir
source flow/common/libraries.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# Fill, tap and decap cells carry no logic and macros have no flavour, so both stay out of the count.
set counts {SLVT 0 LVT 0 RVT 0 physical 0 macro 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    dict incr counts physical
  } elseif {[regexp {_ASAP7_75t_SL$} $name]} {
    dict incr counts SLVT
  } elseif {[regexp {_ASAP7_75t_L$} $name]} {
    dict incr counts LVT
  } elseif {[regexp {_ASAP7_75t_R$} $name]} {
    dict incr counts RVT
  } else {
    dict incr unknown $name
  }
}

set cells [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
puts [format "VT %s: %d cells, SLVT %d, LVT %d, RVT %d; aside %d fill, tap and decap, %d macros; %s" $level $cells \
  [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT] [dict get $counts physical] [dict get $counts macro] $def_file]

# A cell whose flavour can't be told makes the share unknown.
if {[dict size $unknown] > 0} {
  dict for {name count} $unknown {
    puts "FAIL vt/$level: $count cells of $name have no threshold flavour in their name"
  }
  puts "VT CHECK FAIL $level"
  exit 1
}
if {$cells == 0} {
  puts "FAIL vt/$level: no standard cell in $def_file"
  puts "VT CHECK FAIL $level"
  exit 1
}

set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
if {$share > $slvt_limit} {
  puts [format "FAIL vt/%s: SLVT %.1f%% of %d cells, limit %.0f%%" $level $share $cells $slvt_limit]
  puts "VT CHECK FAIL $level"
  exit 1
}
puts [format "PASS vt/%s: SLVT %.1f%% of %d cells, limit %.0f%%" $level $share $cells $slvt_limit]
puts "VT CHECK PASS $level"
