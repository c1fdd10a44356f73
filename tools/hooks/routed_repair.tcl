# Setup and hold are repaired on extracted wires, and the touched nets routed
# and extracted again; a round that loses is taken back.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_time_limit $route_time_limit]
