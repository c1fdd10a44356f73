# Trial of the spare-last chain order on a finished top: the chains of the database IN are joined again by the
# flow's own procedures, with each chain's spare flops at its end, and the netlist is written to OUT as a DEF for the
# sign-off command's equivalence check alone. Wires and placement are not brought up to date; the result is no layout.
read_db $::env(IN)
source flow/common/scan_chains.tcl
source flow/cluster/engine_chains.tcl
stitch_top_chains [placed_chains [scan_flops] $::env(SCAN_CHAINS)]
write_def $::env(OUT)/final.def
