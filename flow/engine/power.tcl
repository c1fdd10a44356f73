source flow/common/load.tcl
source flow/engine/settings.tcl
read_db $::env(IN)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows; the M5 and M6 straps are the partition's
# supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins {M5 M6}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The memories bring their supplies on M4; the M5 straps that cross them take them.
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# A posterior memory is narrower than two core straps, and its 1.5 mW dropped
# 7.7 mV through them, against 5.25 mV for the partition. It gets M5 straps of
# its own at a closer pitch, joined to the M6 straps above.
define_pdn_grid -name posterior -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid posterior -layer M5 -width $m5_width -spacing $m5_spacing -pitch $posterior_m5_pitch \
  -offset $posterior_m5_offset
add_pdn_connect -grid posterior -layers {M4 M5}
add_pdn_connect -grid posterior -layers {M5 M6}

pdngen

write_db $::env(OUT)/power.odb
write_def $::env(OUT)/power.def
