# Picture of a placed or routed level, drawn from its DEF, with the power grid hidden

source $::env(FLOW_DIR)/common/libraries.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach block $::env(BLOCKS) {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}
set stage $::env(STAGE)
read_def $::env(RESULTS_DIR)/$stage.def

save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(RESULTS_DIR)/reports/$stage.png
