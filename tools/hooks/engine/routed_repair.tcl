# Setup and hold are repaired on extracted wires, and the touched nets routed
# and extracted again; a round that loses is taken back. Hold is repaired only
# at ends under the margin, as in the earlier stages.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_time_limit $route_time_limit]
