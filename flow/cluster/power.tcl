source flow/common/load.tcl
source flow/cluster/settings.tcl
read_db $::env(IN)

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The stock rails and M5/M6 straps feed the top's own cells. M7, M8 and M9 cover the whole die, and M9 holds the
# supply pins that the bumps land on.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
foreach layer {M7 M8 M9} {
  set strap [set strap_[string tolower $layer]]
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default via arrays between M6 and M7, and between M8 and M9, break the kit's cut spacing, so the cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ENGINES
# Each engine's supply pins are its M6 straps. Over the engines, which the top's signals do not cross, M7 takes the
# widest straps that the deck allows, of both nets in turn every 1.08 um, so that every M6 strap is joined every
# 2.16 um along its length and M7 carries current north and south beside M9. They stop short of the pin edge, whose
# M6 wires they would crowd.
define_pdn_grid -name engines -macro -cells ldpc_engine -voltage_domains CORE
add_pdn_stripe -grid engines -layer M7 -width [dict get $strap_m7_engine width] \
  -spacing [dict get $strap_m7_engine spacing] -pitch [dict get $strap_m7_engine pitch] \
  -offset [dict get $strap_m7_engine offset] -number_of_straps [dict get $strap_m7_engine count]
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engines -layers {M7 M8}

# MEMORIES
define_pdn_grid -name memories -macro -cells {fakeram7_64x256 fakeram_256x64} -voltage_domains CORE \
  -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

write_db $::env(OUT)/power.odb
write_def $::env(OUT)/power.def
