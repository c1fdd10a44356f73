source flow/cluster/corners.tcl
source flow/cluster/settings.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
unset_case_analysis [get_ports scan_en]
source $::env(LAYOUT_HOOKS)/repair_settings.tcl

# A route that leaves violations stops the stage.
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

# GLOBAL ROUTE
# The guides of the global route stage are made again from its database.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $::env(OUT)/congestion.rpt

# DETAILED ROUTE
route_in_detail

# REPAIR ON EXTRACTED WIRES
# Routed wires move the skew and the long links, so timing is repaired once more on extracted parasitics, with the
# constraints read again on them.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)/route.spef
read_spef $::env(OUT)/route.spef
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
source flow/cluster/budgets.tcl
apply_port_budgets $budget_margin
set_propagated_clock [all_clocks]
source $::env(LAYOUT_HOOKS)/cluster/routed_repair.tcl
report_port_budgets
remove_port_budgets

# Shift mode gets its own round for hold on the scan steps between the AXI domain and the core registers.
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
source $::env(LAYOUT_HOOKS)/cluster/routed_repair.tcl
route_in_detail

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this is a check.
set antennas [check_antennas -report_file $::env(OUT)/antenna.rpt]
puts "Route: $antennas antenna violations"
if {$antennas > 0} {
  exit 1
}

# FILL
# Gaps in the rows take decap cells, the largest first, and fillers where none fits. The router then mends any
# spacing that a decap's M1 breaks against the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
route_in_detail

# ROUTED DATABASE
# The database and the DEF are written before any extraction, which would drop the router's patches.
write_db $::env(OUT)/route.odb
write_def $::env(OUT)/route.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(OUT)/route.v
