# Window-decoder cluster top
kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 of its own

[limits]
ir_drop_pct = 2.25             # share of the 3% per rail; each engine has 0.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[goal]]
figure = "bench_cycles_per_position"
max = 32.0

# Outline at RTL freeze: 289.656 x 543.510 um, four partition outlines with the spine, channels and south strip
[[goal]]
figure = "die_area_um2"
max = 157500.0
