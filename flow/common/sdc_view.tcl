source flow/common/load.tcl
read_db $::env(IN)
source $::env(RC_TCL)
read_spef $::env(SPEF)

# The constraints of one mode as the timer reads them on the routed design, with every budget's reference
# resolved, for the chip's own timing of the block.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 3 $::env(OUT)/$::env(DESIGN_TOP)_$::env(MODE).sdc
