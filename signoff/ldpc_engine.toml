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
# Every hand-off bit is registered at the port on both sides, and each link has
# one spine station at mid-span. An input therefore arrives after the station's
# clock-to-output and half a hop of repeated spine wire, and an output must reach
# the station's setup over the same wire:
#   station DFFHQNx2 clock-to-QN at SS                     54 ps
#   half hop, up to 165 um of M6/M7 behind two BUFx4       90 ps
#   5% OCV on both                                          7 ps
#   station-to-port skew (20 ps planned)                   20 ps
#   total                                                 171 ps, budget 250 ps
# The outputs' side is the same wire, 22 ps of station setup and the skew, so
# they take the same 250 ps. The partition then keeps 1000 - 250 - 30 = 720 ps
# for a port buffer and the port register. Configuration, reset and scan come
# from registers at the same stations and share the budget. The minimum delays
# are 0, so hold at the port registers closes inside the partition whatever the
# top's wire.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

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
