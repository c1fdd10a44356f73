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

# GLOBAL ROUTE
# The guides of the global route stage are made again from its database.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $::env(OUT)/congestion.rpt

# FILL
# Gaps in the rows take decap cells, the largest first, and fillers where none fits. They go in ahead of detailed
# routing, because a decap's M1 added after it can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $::env(OUT)/route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $::env(OUT)/route_check.rpt -verbose 0
set file [open $::env(OUT)/route_check.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $::env(OUT)/antenna.rpt]
set opens [check_wiring]

# FINAL
# The database and the DEF are written before any extraction, which would drop the router's patches.
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(OUT)/final.v
puts "Route: $violations router violations, $antennas antenna violations, $opens wiring faults"
