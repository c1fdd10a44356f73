# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LAYOUT_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
