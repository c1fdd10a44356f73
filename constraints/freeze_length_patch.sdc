# CLOCKS
# The patch is mapped on its own, so the core clock is virtual and only bounds the freeze decision.
create_clock -name axi_clk -period 2.0 [get_ports axi_clk]
create_clock -name clk -period 1.0

# AXI DOMAIN
set axi_inputs [get_ports {write_data[*] write_strobe1 write_valid write_ready axi_reset_n busy_n read_address_held_n
  write_address_held_n write_data_held_n rvalid_n bvalid_n read_word_n[*] write_word_n[*] write_bits_n[*] write_byte0_n
  rdata_next[*] rresp_next bresp_next}]
set_input_delay 0.8 -clock axi_clk $axi_inputs
set_output_delay 0.6 -clock axi_clk [get_ports {rdata_patched[*] rresp_patched bresp_patched}]

# FREEZE DECISION
set core_inputs [get_ports {finish_failed_n burst_open_n burst_length_n[*]}]
set_input_delay 0.3 -clock clk $core_inputs
set_output_delay 0.2 -clock clk [get_ports {freeze_failure freeze_failure_n}]
