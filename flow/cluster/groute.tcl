source flow/cluster/corners.tcl
source flow/cluster/settings.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/cluster/budgets.tcl
apply_port_budgets $budget_margin
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
unset_case_analysis [get_ports scan_en]
source $::env(LAYOUT_HOOKS)/repair_settings.tcl

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $::env(OUT)/congestion.rpt -verbose

# REPAIR
# Wires of the global route replace the estimates of placement, and repair runs once more on them.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
source $::env(LAYOUT_HOOKS)/cluster/hold_repair.tcl
remove_port_budgets
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(LAYOUT_HOOKS)/cluster/hold_repair.tcl

# Hold buffers of both modes can take setup slack, so function mode is repaired once more.
unset_case_analysis [get_ports {rst_n axi_rst_n}]
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
apply_port_budgets $budget_margin
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
source $::env(LAYOUT_HOOKS)/cluster/hold_repair.tcl
report_port_budgets
remove_port_budgets
detailed_placement
check_placement -verbose

# The repaired design is routed again, and its overflow is the stage's verdict.
with_output_to_variable route_log {
  global_route -congestion_report_file $::env(OUT)/congestion.rpt -verbose
}
puts $route_log
set overflow unknown
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / +\d+ / +(\d+)} $route_log -> overflow

read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
foreach corner {SS FF} {
  puts [format "Global route (%s): setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, overflow %s" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner] \
    $overflow]
}

write_db $::env(OUT)/groute.odb
write_guides $::env(OUT)/groute.guide
if {$overflow ne "0"} {
  puts "Global route failed: overflow $overflow"
  exit 1
}
