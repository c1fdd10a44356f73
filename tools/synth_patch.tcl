# RUN SETTINGS
set_thread_count $::env(THREADS)
set out $::env(SYNTH_OUT)

# LIBRARIES
# Standard cells first, since the first file sets the units, and the macros after them.
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# REGISTERS
# Registers keep their names and values, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

# BUILD
synthesize -goal area -effort high -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
