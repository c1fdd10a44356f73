source flow/common/load.tcl
source flow/engine/settings.tcl
source flow/engine/constraints.tcl
read_db $::env(IN)
source $::env(RC_TCL)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_repair_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set_dont_use *_ASAP7_75t_SL
set_placement_padding -global -left $cell_padding -right $cell_padding
source $::env(LAYOUT_HOOKS)/repair_settings.tcl

# Overflow stops the stage, so that settings are judged here and never by a
# detailed route that cannot close.
proc route_globally {args} {
  with_output_to_variable log { global_route -verbose {*}$args }
  puts $log
  if {![regexp -line {^Total\s+\d+\s+\d+\s+(\S+)%\s+\d+ /\s+\d+ /\s+(\d+)} $log -> usage overflow]} {
    puts "Global route: no summary found"
    exit 1
  }
  puts "Global route: usage $usage%, overflow $overflow"
  if {$overflow > 0} {
    exit 1
  }
}

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
route_globally -congestion_report_file $::env(OUT)/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
source $::env(LAYOUT_HOOKS)/engine/hold_repair.tcl
detailed_placement
check_placement -verbose
route_globally -end_incremental

# RESULTS
estimate_parasitics -global_routing
foreach corner {SS FF} {
  puts [format "Global route (%s): setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

write_db $::env(OUT)/global_route.odb
write_def $::env(OUT)/global_route.def
