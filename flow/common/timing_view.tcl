source flow/common/load.tcl
read_db $::env(IN)
source $::env(RC_TCL)
read_spef $::env(SPEF)

# The constraints are read on the extracted wires, so that port budgets count from the registers' mean arrival
# there, and without the port drivers, whose delay the level above gives with its own cells.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(SPEF)

write_timing_model -library_name $::env(DESIGN_TOP)_$::env(CORNER) $::env(OUT)/$::env(DESIGN_TOP)_$::env(CORNER).lib
source flow/common/port_slack.tcl
if {[info exists ::env(PORT_SLACK)]} {
  write_port_slack $::env(PORT_SLACK) setup
}
if {[info exists ::env(PORT_HOLD_SLACK)]} {
  write_port_slack $::env(PORT_HOLD_SLACK) hold
}
