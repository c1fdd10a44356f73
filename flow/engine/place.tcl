source flow/common/load.tcl
source flow/engine/settings.tcl
read_db $::env(IN)
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set_dont_use *_ASAP7_75t_SL

# PORT BUFFERS
buffer_ports
set_placement_padding -global -left $cell_padding -right $cell_padding

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SPARE CELLS
# Groups go in before the stitch, so that their flops join the chains by location.
source flow/common/spares.tcl
set clock_roots [dict create [[[[ord::get_db_block] findBTerm clk] getNet] getName] clk]
puts "Spares: [insert_spare_grid $spare_pitch $spare_reach $clock_roots] cells added"
global_connect

# SCAN CHAINS
# The chains are joined again in the order of the placed flops.
source flow/common/scan_chains.tcl
stitch_chain_list [location_chains [scan_flops] $::env(SCAN_CHAINS)]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $::env(OUT)/place.odb
write_def $::env(OUT)/place.def
write_verilog $::env(OUT)/place.v
