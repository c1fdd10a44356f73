# KIT
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# FLOORPLAN
# The spine carries two 512-bit links side by side, with the stations, configuration and scan of four engines.
set spine_width 80.0
set channel_width 10.8               ;# plain, between stacked engines
set strip_height 54.0                ;# south strip above the pins
set core_margin 1.08
set macro_halo 2.16
set pin_band 6.48                     ;# um of the spine at low density in front of each engine's pins
set pin_band_density 50
set pin_layer M5
set clock_pin_window 12.0            ;# clk and rst_n from the northwest corner

# POWER GRID
# VDD and VSS alternate every half pitch on the top three layers. M8 and M9 take the widest strap that the kit
# allows (2 um) at the 1 um spacing that such wide metal needs, because the bumps feed them 100 um apart.
set strap_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 2.7}
set strap_m7_engine {width 0.608 spacing 0.472 pitch 2.16 offset 1.5 count 47}   ;# the deck's widest M7 is 0.64 um
set strap_m8 {width 2.0 spacing 1.0 pitch 6.0 offset 3.0}
set strap_m9 {width 2.0 spacing 1.0 pitch 6.0 offset 3.0}

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60

# SPARE CELLS
# Grid groups as in the partition, and four bank groups of eight flops beside the register block for a new
# register.
set spare_pitch 34.0
set spare_reach 20.0
set spare_bank_groups 4

# CLOCK TREE
# The flow places the trunk, the H and the way to the AXI registers, and the tree builder adds the trees below
# the taps. Clock wires are
# estimated on M5, which has 19 ohm/um against the platform's 51.
set clock_wire_layer M5
set trunk_buffer BUFx16f_ASAP7_75t_L
set engine_tap_buffer BUFx24_ASAP7_75t_L
set trunk_step 150.0                 ;# um between trunk buffers, the fastest spacing on M5 at SS
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set axi_leaf_buffer BUFx12f_ASAP7_75t_L
set axi_leaf_sinks 32                ;# AXI registers on one leaf buffer
set clock_root BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 50                ;# ps, under the 60 ps limit at typical, which routing eats into
set delay_buffer BUFx4f_ASAP7_75t_L
set delay_step 17.0                  ;# ps that one delay buffer adds at SS
set memory_lead 80.0                 ;# ps at SS by which the memories are clocked ahead of the registers

# REPAIR
set setup_margin 10
set hold_margin 5
set budget_margin 15                 ;# ps kept inside each port's setup budget

# ROUTING
set route_adjustment 0.25
set route_time_limit 3600            ;# s

# Fill matches the threshold implant of the cells beside it, so every size comes in all three.
set fill_cells {}
foreach vt {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
