read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# PORT WIRES ONLY
# A routed partition is covered by its wiring, so with PORT_WIRES_ONLY set this session drops the wires of every
# net that has no port. The macros, the cells, the link strip and the ports with their own wires stay visible.
if {[info exists ::env(PORT_WIRES_ONLY)]} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
