source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 1000 [get_ports clk]

# AXI CLOCK
# The divided clock is created on the buffer cell that follows the divider's register, because one created on the
# register's own output stops the tree builder.
set divider_pin [get_pins u_clock_divider.u_clock_buffer/Y]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $divider_pin

# The AXI master runs on the forwarded copy, so its port delays count from this output.
create_generated_clock -name axi_clk_out -source $divider_pin -master_clock axi_clk -divide_by 1 [get_ports axi_clk_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional operation holds scan shift and the test bypasses off, so the clock mux passes the divided clock.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# LOADS AND DRIVERS
# The channel emulator, the decision receiver and the AXI master sit beside the cluster, so each input comes from a
# mid-size buffer and each output drives a short wire into one gate. Timing views leave the drivers out, because the
# chip's own cells give their delay.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The top's memory macros have a typical view only.
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# LLR STREAM
# Budgets on the core clock count from the mean clock arrival at the registers, not from the clock pin, so the
# insertion delay of the tree is not taken from them.
set outside [at_mean_arrival clk]
set llr_inputs [get_ports {llr_valid llr_first llr_last llr_data[*]}]
set_input_delay {*}$outside -max 400 $llr_inputs
set_input_delay {*}$outside -min 0 $llr_inputs
set_output_delay {*}$outside -max 400 [get_ports llr_ready]
set_output_delay {*}$outside -min 0 [get_ports llr_ready]

# DECISIONS
set decisions [get_ports {dec_valid dec_last dec_data[*]}]
set_output_delay {*}$outside -max 450 $decisions
set_output_delay {*}$outside -min 0 $decisions

# SCAN
# The chains are idle in this mode, and their ports keep the core clock's south-edge budget.
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
  s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
  s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay -clock axi_clk_out -max 1000 $axi_inputs
set_input_delay -clock axi_clk_out -min 0 $axi_inputs
set_output_delay -clock axi_clk_out -max 1000 $axi_outputs
set_output_delay -clock axi_clk_out -min 0 $axi_outputs

# The slave's ready and valid outputs are gated by a core-clock register that changes only at a clk edge where
# axi_clk rises, or in the second cycle of a divider clear while the core reset is asserted, after which the divider
# is cleared once more and axi_clk does not rise at the next clk edge (assertion output_hold_edge in the RTL). Its
# change therefore has a whole axi_clk period before the master samples it, and setup counts from the launching edge
# one clk period earlier.
set output_hold [get_cells u_axi_reset_control.output_hold*]
set gated_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]
set_multicycle_path -setup -start 2 -from $output_hold -to $gated_outputs
# Hold stays on the axi_clk edge that launches the change.
set_multicycle_path -hold -start 1 -from $output_hold -to $gated_outputs

# RESETS
# Both resets are asynchronous and enter two-stage synchronizers on clk. The input delay only ties them to clk.
set resets [get_ports {rst_n axi_rst_n}]
set_input_delay -clock clk 0 $resets
# Only the wire to the first synchronizer stage is bounded.
set_max_delay 1000 -ignore_clock_latency -from $resets
# Hold is not checked on an asynchronous input.
set_false_path -hold -from $resets
