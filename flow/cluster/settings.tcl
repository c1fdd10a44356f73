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
set pin_layer M5
set clock_pin_window 12.0            ;# clk and rst_n from the northwest corner

# POWER GRID
# VDD and VSS alternate every half pitch on the top three layers.
set strap_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 2.7}
set strap_m8 {width 1.6 spacing 3.8 pitch 10.8 offset 2.7}
set strap_m9 {width 1.6 spacing 3.8 pitch 10.8 offset 2.7}

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
