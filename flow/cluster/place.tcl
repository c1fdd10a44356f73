source flow/common/load.tcl
source flow/cluster/settings.tcl
read_db $::env(IN)
read_sdc $::env(SDC_FUNC)
source flow/cluster/budgets.tcl
apply_port_budgets $budget_margin
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SPARE CELLS
# Groups go in before the stitch, so that their flops join the chains by location. Each group's flops take the
# ungated clock of the registers around it, and the bank beside the register block takes the AXI clock.
source flow/common/spares.tcl
set block [ord::get_db_block]
set core_clock [[$block findBTerm clk] getNet]
set axi_clock [[[$block findInst u_clock_mux.u_select] findITerm Y] getNet]
set clock_roots [dict create [$core_clock getName] clk [$axi_clock getName] axi_clk]
set added [insert_spare_grid $spare_pitch $spare_reach $clock_roots]
incr added [insert_spare_bank u_register_block.* $spare_bank_groups $axi_clock]
puts "Spares: $added cells added"
global_connect

# SCAN CHAINS
# The chains are joined again in the order of the placed flops.
source flow/common/scan_chains.tcl
source flow/cluster/engine_chains.tcl
stitch_top_chains [placed_chains [scan_flops] $::env(SCAN_CHAINS)]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
report_port_budgets
detailed_placement
check_placement -verbose

write_db $::env(OUT)/place.odb
write_def $::env(OUT)/place.def
write_verilog $::env(OUT)/place.v
