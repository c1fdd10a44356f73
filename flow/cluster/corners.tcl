# LIBRARIES
# The slow and fast corners are loaded together, so that repair sees setup at SS and hold at both. The memories
# have a typical view only, which serves at both, and the engine has a view of its own at each corner.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners SS FF
foreach lib [concat $::env(LAYOUT_LIBS) $::env(MEMORY_LIBS) $::env(ENGINE_LIB)] {
  read_liberty -corner SS $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MEMORY_LIBS) $::env(ENGINE_LIB_FAST)] {
  read_liberty -corner FF $lib
}
