include = "signoff/rgx_lane_table256.limits.toml"
design = "designs/rgx_lane_table256.json"
patience = 3

# RELEASE 4.0 LANE
# The lane with its transition table in one 256x256 macro, on release 3.0's outline, laid out and
# signed off at 850 MHz (Specification, Release 4.0).
[files]
synth = "build/rgx_lane_table256/synth/synth.v"
def = "build/rgx_lane_table256/eco/eco.def"
gds = "build/rgx_lane_table256/eco/eco.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rgx_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rgx_lane.shift.sdc"]

# LANE PORT BUDGETS
# out_ready comes from a relay register beside the lane's pins, and 500 ps of it lies inside.
[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.6765]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# in_ready drives its drop's whole output stage and out_valid reaches a relay up to 200 um away, so
# 240 ps of those lie inside.
[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 0.9365]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [0.0, 0.9365]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# At most 400 ps of each lane port path lies inside the lane, so 776 ps lies outside it.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.776]
output_ns = [0.0, 0.776]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# DERIVATIVE GOALS
# Release 3.0's goals: the lane's outline and its power at 850 MHz (Specification, Release 4.0).
[[goal]]
figure = "die_area_um2"
max = 12000

[[goal]]
figure = "power_mw"
max = 40.8
