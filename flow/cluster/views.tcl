source flow/common/load.tcl
source flow/cluster/settings.tcl
read_db $::env(IN)
set name $::env(OUT)/$::env(DESIGN_TOP)

# ABSTRACT
# The chip routes no signal over the cluster, so every layer that it uses is blocked over the die and only the pins
# stay open.
write_abstract_lef -bloat_occupied_layers $name.lef

# NETLIST
# Fill and taps carry no signal and have no timing view.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $name.v

# PARASITICS
# The top's own wires; each engine instance takes the partition's parasitics under its path.
source $::env(RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $name.spef
