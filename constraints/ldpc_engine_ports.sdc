# LOADS AND DRIVERS
set_load 10 [all_outputs]
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memory macros have a typical view only.
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# PORT BUDGETS
# Revised once from flat timing of the four placements; the specification gives each group's worst outside part.
set outside [at_mean_arrival clk]

# Hand-off link
set_input_delay {*}$outside -max 600 [get_ports {hin_valid hin_start hin_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hin_valid hin_start hin_data[*]}]
set_output_delay {*}$outside -max 590 [get_ports {hout_valid hout_start hout_data[*]}]
set_output_delay {*}$outside -min -15 [get_ports {hout_valid hout_start hout_data[*]}]

# Configuration and record read
set_input_delay {*}$outside -max 490 [get_ports {cfg_offset[*] cfg_freeze cfg_ring_read cfg_ring_address[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_offset[*] cfg_freeze cfg_ring_read cfg_ring_address[*]}]
set_output_delay {*}$outside -max 640 [get_ports {cfg_ring_valid cfg_ring_data[*]}]
set_output_delay {*}$outside -min -15 [get_ports {cfg_ring_valid cfg_ring_data[*]}]

# Reset
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max 620 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 540 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
