include = "signoff/ldpc_engine.limits.toml"
design = "designs/ldpc_engine.json"

[files]
synth = "build/engine/synth/synth.v"
def = "build/engine/final/final.def"
gds = "build/engine/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ldpc_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_engine_shift.sdc"]

# PORT BUDGETS
# The budgets were first 0 to 250 ps outside the partition at every port, from
# a station's clock-to-output, half a hop of spine wire, OCV and 20 ps of
# station-to-port skew. Flat timing of the four placements then found up to
# 621 ps outside, on hops whose stations sit far from one partition and on the
# configuration and scan wires that cross the die. The one revision gives each
# group its worst outside part over the four placements, rounded up with about
# 20 ps to spare, and outputs 15 ps of hold outside. The partition keeps 1000 -
# budget - 30 ps for a port buffer and the port register, at least 330 ps.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "hin_*"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "hout_*"
output_ns = [-0.015, 0.59]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.49]
output_ns = [-0.015, 0.64]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.62]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.62]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.62]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.54]

# SCAN
# test_mode bypasses synchronizers and the divider, which all stand at the top.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has the same scan ports as every level, but no synchronizer or divider for test_mode to bypass"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# UNIT BENCH
# The partition alone, replaying one link of a case against the model, with noise on hin_data between beats.
[[extra_bench]]
top = "ldpc_engine_tb"
files = ["tb/unit/ldpc_engine_tb.sv"]
plusargs = ["+case=tests/cases/short +engine=0", "+case=tests/cases/gaps +engine=2 +gap=40"]

# MEMORY MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# The burst record of the top stands among the bench's files.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
