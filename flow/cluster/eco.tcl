source flow/cluster/corners.tcl
source flow/common/eco.tcl
source flow/cluster/settings.tcl
source flow/cluster/budgets.tcl
read_db $::env(IN)
source $::env(RC_TCL)
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
source $::env(LAYOUT_HOOKS)/repair_settings.tcl
set reports $::env(OUT)

# ROUTED LAYOUT
set routed_cells [eco_cells $fill_cells]
set routed_fill [eco_cells $fill_cells fill]
remove_fillers

# MODES AND CORNERS
# Each mode keeps its own constraints and has a scene at each corner, so that every repair below sees function and
# shift at SS and FF at once, and a repair for one mode cannot break the other unseen.
set scenes {func SS SS func FF FF shift SS shift_SS shift FF shift_FF}
set_mode func
set_mode shift
define_scene shift_SS -mode shift -liberty [concat $::env(LAYOUT_LIBS) $::env(MEMORY_LIBS) $::env(ENGINE_LIB)]
define_scene shift_FF -mode shift -liberty [concat $::env(FAST_LIBS) $::env(MEMORY_LIBS) $::env(ENGINE_LIB_FAST)]
set_mode func

# PARASITICS AND CONSTRAINTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/eco_route.spef
read_spef $reports/eco_route.spef
set ::clock_tree_built 1
foreach mode {shift func} {
  read_sdc -mode $mode $::env(SDC_[string toupper $mode])
  set_mode $mode
  set_propagated_clock [all_clocks]
}
read_spef $reports/eco_route.spef
set routed_timing [eco_timing $scenes]

# REPAIR
# Function mode is repaired within the engines' port budgets, as at routing. Hold repair also pads ends that meet
# the margin narrowly, so each repair runs only where some mode and corner breaks a limit or misses its margin.
apply_port_budgets $budget_margin
report_port_budgets
global_route -start_incremental
set repairs {}
if {[tcl::mathop::+ {*}[dict get $routed_timing electrical]] > 0} {
  repair_design
  lappend repairs "slew, capacitance and fanout"
}
if {[eco_worst $scenes max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
  lappend repairs setup
}
if {[eco_worst $scenes min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
  lappend repairs hold
}
set hold_buffer BUFx2_ASAP7_75t_R
if {[eco_worst $scenes min] < 0} {
  lappend repairs "[eco_pad_hold $scenes $hold_buffer 0] hold ends by hand"
}
puts "ECO: repaired [expr {[llength $repairs] ? [join $repairs {, }] : {nothing, every mode and corner within its margins}}]"
report_port_budgets
remove_port_budgets

# LEGALISATION AND ROUTING
eco_legalise $routed_cells
lassign [eco_write_changes $routed_cells [eco_cells $fill_cells] $reports/eco_changes.csv] counts changed
eco_unroute_cells $changed
global_route -end_incremental
set rerouted [eco_unrouted_nets]
if {[llength $rerouted]} {
  lappend rerouted {*}[eco_route_in_detail $reports/eco_drc.rpt $route_time_limit]

  # The kit's technology LEF states no antenna rules, so this is a check.
  set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
  puts "ECO: $antennas antenna violations"
  if {$antennas > 0} {
    exit 1
  }
}

# FILL
# The router mends any spacing that a new decap's M1 breaks against the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
set fill_changed [expr {[eco_cells $fill_cells fill] ne $routed_fill}]
if {$fill_changed} {
  lappend rerouted {*}[eco_route_in_detail $reports/eco_drc.rpt $route_time_limit]
}

# FINAL
# The database and the DEF are written before any extraction, which would drop the router's patches.
write_db $reports/final.odb
write_def $reports/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $reports/final.v

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/eco_final.spef
read_spef $reports/eco_final.spef
foreach mode {shift func} {
  read_sdc -mode $mode $::env(SDC_[string toupper $mode])
}
read_spef $reports/eco_final.spef
set final_timing [eco_timing $scenes]
eco_summary $scenes $counts [llength [lsort -unique $rerouted]] $fill_changed $routed_timing $final_timing
