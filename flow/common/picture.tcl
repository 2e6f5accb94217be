# Picture of a placed level, drawn from its DEF, with the power grid hidden

source $::env(FLOW_DIR)/common/libraries.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach block $::env(BLOCKS) {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}
read_def $::env(RESULTS_DIR)/3_place.def

save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(RESULTS_DIR)/reports/3_place.png
