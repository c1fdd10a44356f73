# Setup and hold are repaired on extracted wires, and the touched nets routed and extracted again; a round that
# loses is taken back. Hold repair keeps the stage's margin but leaves out the padding that laypnr gives ends that
# already meet it, since at the top that padding lands on station inputs with tens of ps in hand.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_time_limit $route_time_limit]

# Ends that the routed rounds left under the margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_signoff_parts -noise_cures 0
