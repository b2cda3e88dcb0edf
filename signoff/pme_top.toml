include = "signoff/pme_top.limits.toml"
design = "design.json"

[vars]
lane_views = "build/lane/views"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "pme_lane"
lef = "$lane_views/pme_lane.lef"
gds = "$lane_views/pme_lane.gds"
lib = { slow = "$lane_views/pme_lane_slow.lib", typical = "$lane_views/pme_lane_typ.lib", fast = "$lane_views/pme_lane_fast.lib" }

# the workload run loads the automaton first; power is taken over its scanning window
[power]
workload = "test=workload"
from_ns = "scan_start_ns"
to_ns = "scan_end_ns"

[[mode]]
name = "func"
sdc = ["flow/top/pme_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/pme_top.shift.sdc"]

[files]
synth = "build/top/pme_top.synth.v"
odb = "build/top/results/asap7/pme_top/base/6_final.odb"
gds = "build/top/results/asap7/pme_top/base/6_final.gds"

# Port environment and the budgets that the specification leaves to the implementation
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "seg_ready"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "seg_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "evt_ready"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
output_ns = [0.0, 0.4]
