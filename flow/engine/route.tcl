source flow/common/load.tcl
source flow/engine/settings.tcl
source flow/engine/constraints.tcl
read_db $::env(IN)
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set_dont_use *_ASAP7_75t_SL
set_placement_padding -global -left $cell_padding -right $cell_padding
source $::env(LAYOUT_HOOKS)/repair_settings.tcl

# A route that has not closed within the time limit stops the stage.
proc route_in_detail {} {
  global route_time_limit
  detailed_route -output_drc $::env(OUT)/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
  set file [open $::env(OUT)/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  puts "Route: $violations violations"
  if {$violations > 0} {
    exit 1
  }
}

# DETAILED ROUTE
route_in_detail

# REPAIR ON EXTRACTED WIRES
# Routed clock nets come out faster than their estimate and move the skew, so
# timing is repaired once more on extracted parasitics. The constraints are read
# only now, so that the port budgets count from the mean arrival on these wires,
# as at sign-off.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)/route.spef
read_spef $::env(OUT)/route.spef
set ::clock_tree_built 1
read_repair_constraints
source $::env(LAYOUT_HOOKS)/engine/routed_repair.tcl
route_in_detail

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this is a check.
set antennas [check_antennas -report_file $::env(OUT)/antenna.rpt]
puts "Route: $antennas antenna violations"
if {$antennas > 0} {
  exit 1
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(OUT)/route.odb
write_def $::env(OUT)/route.def
write_verilog $::env(OUT)/route.v
