source flow/common/load.tcl
read_db $::env(IN)
set name $::env(OUT)/$::env(DESIGN_TOP)

# ABSTRACT
# Every layer that the level uses is blocked over the die, and only the pins stay open, since the level above routes
# no signal over it.
write_abstract_lef -bloat_occupied_layers $name.lef

# NETLIST
# Fill and taps carry no signal and have no timing view, so they are taken out of this session's copy before the
# netlist is written.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $name.v

# PARASITICS
# The kit has one set of extraction rules, so one file serves every corner. The top's file holds its own wires, and
# each engine instance takes the partition's file under its path.
source $::env(RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $name.spef
