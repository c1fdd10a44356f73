read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# SPARE CELLS
# Every spare is highlighted over the level's cells. Fill and signal wires are left out, so that the cells stay
# visible.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
}
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    select -type Inst -name [$inst getName] -highlight 1
    incr spares
  }
}
puts "Spare picture: $spares spares highlighted"

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
