# Decoder engine partition, placed four times in ldpc_cluster
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000

[limits]
ir_drop_pct = 0.75             # share of the 3% per rail; the top has 2.25

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_256x32 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 103.68 x 238.14 um, which routes at the specified 54% utilisation
[[goal]]
figure = "die_area_um2"
max = 24700.0
