# Top: sign-off configuration of the implementation.
include = "signoff/lue_top.limits.toml"
name = "lue_top-$revision"
design = "designs/lue_top.json"
patience = 3

[vars]
revision = "a"

[files]
synth = "build/lue_top-$revision/synth/lue_top.v"
def = "build/lue_top-$revision/final/lue_top.def"
gds = "build/lue_top-$revision/final/lue_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/lue_top/mode_func.sdc", "constraints/lue_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lue_top/shift.sdc"]

[[macro]]
name = "lue_lane"
lef = "build/lue_lane-$revision/views/lue_lane.lef"
gds = "build/lue_lane-$revision/final/lue_lane.gds"
lib = { slow = "build/lue_lane-$revision/views/lue_lane_slow.lib", typical = "build/lue_lane-$revision/views/lue_lane_typical.lib", fast = "build/lue_lane-$revision/views/lue_lane_fast.lib" }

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
