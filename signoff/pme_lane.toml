include = "signoff/pme_lane.limits.toml"
design = "designs/pme_lane.json"

# The lane of record is its ECO stage's database (make lane-eco), which
# repairs slew on sign-off's extraction of the routed lane; -D stage=base
# reads the routed lane before it
[vars]
stage = "eco"

[files]
synth = "build/lane/results/asap7/pme_lane/base/1_2_yosys.v"
odb = "build/lane/results/asap7/pme_lane/$stage/6_final.odb"
gds = "build/lane/results/asap7/pme_lane/$stage/6_final.gds"

# the workload run loads the automaton with clk slowed; power is taken over
# its scanning window, where clk runs at the signed-off period
[power]
workload = "test=workload +steady_clock"
from_ns = "scan_start_ns"
to_ns = "scan_end_ns"

# The lane's own reset against bus beats, which the top's bench cannot reach
# because the top sends no beat near a reset
[[extra_bench]]
top = "pme_lane_tb"
files = ["tb/pme_lane_tb.sv"]
plusargs = ["+test=reset"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["flow/lane/pme_lane.func.sdc", "flow/lane/pme_lane.scan_off.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lane/pme_lane.shift.sdc"]

# Port budgets of the lane: the top registers both ends of every port, so an
# input arrives 0.5 ns after the clock and an output leaves 0.5 ns before the
# next edge, and the top's wires take the rest.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after floorplan and stitched after global placement; the RTL ties scan_out to 0"
