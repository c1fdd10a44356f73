# FLOORPLAN
# The outline is a whole number of sites (0.054 um) and rows (0.27 um).
set die_width 103.68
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

# Areas of low placement density (percent) in front of the spine-side macros'
# pin edges: a band beyond the halo, and an area at the corner next to the
# read pins of each check-message memory.
set pin_band 6.48
set pin_corner 8.64
set pin_band_density 30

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
set posterior_m5_pitch 1.08
set posterior_m5_offset 0.3

# PLACEMENT
# Cells keep a site free on either side, which spreads the lanes enough that
# the hold buffers of later stages leave no gcell over capacity.
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
set cell_padding 1

# SPARE CELLS
# Sites start one to a tile of at most 34 um and are then placed to reach all logic within 20 um. The other 5 um
# of the 25 um reach go to the group's own size, to legalisation and to the cells that later repairs add.
set spare_pitch 34.0
set spare_reach 20.0

# CLOCK TREE
# BUFx12-class cells on an M5 estimate. The skew bound keeps the builder from
# spending skew on timing. The tree is built of SLVT cells, because LVT ones
# took the insertion delay to 246 ps against the 220 ps budget.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root BUFx24_ASAP7_75t_SL
set memory_clock_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 25
set clock_max_slew 60

# REPAIR
# The memories' views are typical only, so repair times hold at their clock pins
# with 20 ps more uncertainty than the constraints' 8 ps, at both corners. Hold
# is repaired only where an end misses its margin, so the margin itself covers
# what sign-off's extraction and flat timing read below the stage's estimate.
set setup_margin 10
set hold_margin 10
set memory_hold_uncertainty 28

# ROUTING
# Signals and clocks stay on M2 to M6, with pins reached on M1. A tenth of the
# tracks is kept back at global routing on every layer; a quarter left a few
# gcells of the lanes over capacity that no further rerouting cleared.
set route_adjustment 0.10
set route_time_limit 3600
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
