# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Stages that repair hold time both corners in one session. The memories have a
# typical view only, which serves at both.
if {[info exists ::env(FAST_CORNER_LIBS)]} {
  define_corners SS FF
  foreach lib [concat $::env(LAYOUT_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner SS $lib
  }
  foreach lib [concat $::env(FAST_CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner FF $lib
  }
} else {
  foreach lib [concat $::env(LAYOUT_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}
