source flow/common/load.tcl
read_db $::env(IN)
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN_TOP)_$::env(CORNER) $::env(OUT)/$::env(DESIGN_TOP)_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(DESIGN_TOP).lef
  source flow/common/port_slack.tcl
  write_port_slack $::env(OUT)/$::env(DESIGN_TOP)_port_slack.csv
}
