# Top: sign-off configuration of the implementation.
include = ["signoff/lue_top.limits.toml", "signoff/lue_top_bumps_$revision.toml", "signoff/lue_top_outline_$revision.toml"]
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

# Scan ports carry data only in shift; the functional mode gives them the whole period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.010]
output_ns = [0.0, 0.010]

# In shift every other port has the tester's 4 ns too.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The ingress's two ready registers take their clock through two BUFx2 after
# their leaf, for the input path from in_valid and in_data through the
# crossbar's lane check (specification, section "Clock tree").
[[timing.offset]]
name = ["u_ingress.ready_q$_SDFF_PP0_", "u_ingress.in_ready$_SDFF_PP0_"]
reason = "clocked later on purpose for the input path of in_ready; the port budgets are still met against the mean arrival"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func"]
reason = "the reset pins are asynchronous, and each goes through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift, test_mode takes each reset past its synchronizer, so that the tester drives it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_crossing.snap_req", "u_ring_crossing.snap_ack", "u_ring_crossing.clear_req", "u_ring_crossing.clear_ack"]
reason = "requests and acknowledges of the four-phase handshakes between the core and the ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_sync.q"]
reason = "the core reset clears the ring's copies, through a synchronizer on the ring clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.snap_data"]
reason = "the core's snapshot is held while its request is high, and the ring takes it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.clear_data"]
reason = "the clear mask is held while its request is high, and the core takes it after the synchronized request"

[[macro]]
name = "lue_lane"
lef = "build/lue_lane-$revision/final/lue_lane.lef"
gds = "build/lue_lane-$revision/final/lue_lane.gds"
lib = { slow = "build/lue_lane-$revision/final/lue_lane_slow.lib", typical = "build/lue_lane-$revision/final/lue_lane_typical.lib", fast = "build/lue_lane-$revision/final/lue_lane_fast.lib" }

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
