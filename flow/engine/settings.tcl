# FLOORPLAN
# The outline is a whole number of sites (0.054 um) and rows (0.27 um).
set die_width 106.92
set die_height 238.14
set core_margin 1.08

# Macros sit on a 2.16 um grid in y, so that their M4 pins fall on routing
# tracks and their edges on row boundaries. The spine-side stack snaps to
# 0.432 um in x, eight sites and nine M5 tracks.
set macro_grid_x 0.432
set macro_grid_y 2.16
set macro_halo 2.16

# Space between the spine-side macros and the edge, for the hand-off registers
# and their port buffers. A row piece under 14 um beside a macro gets no tap, so
# the space stays wider than that.
set link_strip 15.12

# The check-message memory of hand-off bits 255:0 goes south of the record.
set check_low_pattern *u_low*

# The hand-off registers are held in a narrower region along the edge; other
# cells keep out of it.
set link_region 6.48

# Middle of the spine edge kept for clk, valid, start, configuration, reset and scan.
set control_window 12.0

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
