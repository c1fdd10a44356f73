source flow/common/load.tcl
read_db $::env(IN)
source $::env(RC_TCL)
read_spef $::env(SPEF)

# Budgets count from the registers' mean arrival on the extracted wires, and the port drivers are left out, because
# the chip's own cells give their delay.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN_TOP)_$::env(CORNER) $::env(OUT)/$::env(DESIGN_TOP)_$::env(CORNER).lib
