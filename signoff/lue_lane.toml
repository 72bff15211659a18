# Lane partition: sign-off configuration of the implementation.
include = ["signoff/lue_lane.limits.toml", "signoff/lue_lane_outline_$revision.toml"]
name = "lue_lane-$revision"
design = "designs/lue_lane.json"

[vars]
revision = "a"

[files]
synth = "build/lue_lane-$revision/synth/lue_lane.v"
def = "build/lue_lane-$revision/final/lue_lane.def"
gds = "build/lue_lane-$revision/final/lue_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/lue_lane/mode_func.sdc", "constraints/lue_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lue_lane/shift.sdc"]

# Budgets toward the top: each side of a lane port takes half the period.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "dn_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "up_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# In shift every port has the tester's 4 ns.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained by the flow after the floorplan"

[[allow]]
what = "unread_input"
names = ["dn_info[12]", "dn_info[13]", "dn_info[14]", "dn_info[15]"]
reason = "the down bus is one bus for all transfer types, and no type defines bits 15:12 of dn_info"
