# setup and hold repair on extracted wires, with the routes mended after each round
repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::env(KIT_RCX)] \
  -route_args [list -bottom_routing_layer $::bottom_routing_layer -top_routing_layer $::top_routing_layer]
