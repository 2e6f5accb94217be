# laypnr repairs setup and hold on extracted wires and routes its changes
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
