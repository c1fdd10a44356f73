source /opt/signoff/sdc.tcl

# SHIFT CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# The clock mux feeds the AXI domain from clk in this mode, and the forwarded output follows it.
create_generated_clock -name axi_clk_out -source [get_ports clk] -divide_by 1 [get_ports axi_clk_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: every chain shifts, the clock mux selects clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
# Test mode also selects clk at the clock mux.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports rst_n]
# The same holds for the AXI reset.
set_case_analysis 1 [get_ports axi_rst_n]

# LOADS AND DRIVERS
# The tester drives the cluster through the same neighbours as in function.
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

# SCAN
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# They carry no shift data, and keep their functional budgets so that no path is left open.
set llr_inputs [get_ports {llr_valid llr_first llr_last llr_data[*]}]
set_input_delay {*}$outside -max 400 $llr_inputs
set_input_delay {*}$outside -min 0 $llr_inputs
set_output_delay {*}$outside -max 400 [get_ports llr_ready]
set_output_delay {*}$outside -min 0 [get_ports llr_ready]
set decisions [get_ports {dec_valid dec_last dec_data[*]}]
set_output_delay {*}$outside -max 450 $decisions
set_output_delay {*}$outside -min 0 $decisions

set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
  s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
  s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay -clock axi_clk_out -max 1000 $axi_inputs
set_input_delay -clock axi_clk_out -min 0 $axi_inputs
set_output_delay -clock axi_clk_out -max 1000 $axi_outputs
set_output_delay -clock axi_clk_out -min 0 $axi_outputs
