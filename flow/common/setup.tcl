# Libraries, views and constraints of one level, read by every stage

set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow_dir/common/libraries.tcl

set corners $::env(CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set libs [concat [corner_cell_libs $corner] $macro_libs]
  foreach block $::env(BLOCKS) {
    lappend libs $::env(BLOCK_VIEWS)/${block}_$corner.lib
  }
  foreach lib $libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach block $::env(BLOCKS) {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}

proc read_constraints {} {
  set ::stream_output_margin [expr {[info exists ::env(STREAM_OUTPUT_MARGIN)] ? $::env(STREAM_OUTPUT_MARGIN) : 0}]
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::layout_dont_use_cells
}
