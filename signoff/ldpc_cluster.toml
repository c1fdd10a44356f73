include = ["signoff/ldpc_cluster.limits.toml", "signoff/ldpc_cluster_bumps.toml"]
design = "designs/ldpc_cluster.json"

# The divided clock is made from clk and keeps a fixed phase to it, so their crossings are timed.
related_clocks = [["clk", "axi_clk", "axi_clk_out"]]

[vars]
engine_lef = "build/engine/views/ldpc_engine.lef"
engine_lib = "build/engine/views/ldpc_engine_SS.lib"
engine_lib_typical = "build/engine/views/ldpc_engine_TT.lib"
engine_lib_fast = "build/engine/views/ldpc_engine_FF.lib"
engine_gds = "build/engine/final/final.gds"

[files]
synth = "build/cluster/synth/synth.v"
def = "build/cluster/final/final.def"
gds = "build/cluster/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_cluster_shift.sdc"]

# CLOCKS AND PORTS
# The forwarded AXI clock and the shift mode's ports take the same bounds as their functional counterparts.
[[timing.clock]]
name = "axi_clk_out"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk_out"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["llr_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["dec_*"]
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# The neighbours sit beside the cluster: a mid-size buffer drives each input and each output sees a short wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# LONG BURST BENCH
# One burst of the whole cluster runs past the 65535 stop of its length, which takes about 2.1 million cycles and is
# out of reach of the top's bench. It checks that the open entry is written once at the stop and not again.
[[extra_bench]]
top = "long_burst_tb"
files = ["tb/axi_lite_master.sv", "tb/long_burst_tb.sv"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "ldpc_engine"
lef = "$engine_lef"
gds = "$engine_gds"
lib = { slow = "$engine_lib", typical = "$engine_lib_typical", fast = "$engine_lib_fast" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "Both resets come from outside pins with no clock, and each reaches only its two-stage synchronizer."

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_engine*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain ones after the floorplan, and the chains are stitched by location after placement. Each top chain runs through an engine chain, so the engines' scan inputs, tied low in the RTL, carry the chains, which the engines read only while scan_en is high."

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
  "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
  "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
  "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "Registers are addressed by 32-bit word, and every writable bit lies in bytes 0 and 1 (FREEZE_LENGTH is the only register with bits in byte 1), so the byte offset, the upper two bytes of write data and their strobes are not read."

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "Every response is OKAY (00) or SLVERR (10), so bit 0 of each response is always 0."
