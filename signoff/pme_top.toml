include = "signoff/pme_top.limits.toml"
design = "design.json"
# the strip's eight lanes and 3,600 scan flops outlast the stock time-outs
patience = 3

# The closed variant is the routed trunk top after its closure stage (make
# top-closure); -D variant=trunk reads the routed top before that stage, and
# -D variant=tree the top whose registers were balanced by delay stages
[vars]
lane_views = "build/lane/views"
variant = "closed"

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
# the lane's own sign-off run, which levels reads
report = "build/lane/signoff/report.json"
lib = { slow = "$lane_views/pme_lane_slow.lib", typical = "$lane_views/pme_lane_typ.lib", fast = "$lane_views/pme_lane_fast.lib" }

# the workload run loads the automaton first; power is taken over its scanning window
[power]
workload = "test=workload +steady_clock"
from_ns = "scan_start_ns"
to_ns = "scan_end_ns"
# Bump array over the M9 straps, one line a bump. Each rail has a bump on every
# second strap of its own (43.2 um, the strap-aligned pitch nearest 50 um) in three
# rows 50 um apart, and the two rails alternate along each row. A bump is a 16 um
# pad, so it feeds its strap along 12 um: three points, 6 um apart.
sources.VDD = [
  ["M9", 17.280, 19.0], ["M9", 17.280, 25.0], ["M9", 17.280, 31.0],
  ["M9", 17.280, 69.0], ["M9", 17.280, 75.0], ["M9", 17.280, 81.0],
  ["M9", 17.280, 119.0], ["M9", 17.280, 125.0], ["M9", 17.280, 131.0],
  ["M9", 60.480, 19.0], ["M9", 60.480, 25.0], ["M9", 60.480, 31.0],
  ["M9", 60.480, 69.0], ["M9", 60.480, 75.0], ["M9", 60.480, 81.0],
  ["M9", 60.480, 119.0], ["M9", 60.480, 125.0], ["M9", 60.480, 131.0],
  ["M9", 103.680, 19.0], ["M9", 103.680, 25.0], ["M9", 103.680, 31.0],
  ["M9", 103.680, 69.0], ["M9", 103.680, 75.0], ["M9", 103.680, 81.0],
  ["M9", 103.680, 119.0], ["M9", 103.680, 125.0], ["M9", 103.680, 131.0],
  ["M9", 146.880, 19.0], ["M9", 146.880, 25.0], ["M9", 146.880, 31.0],
  ["M9", 146.880, 69.0], ["M9", 146.880, 75.0], ["M9", 146.880, 81.0],
  ["M9", 146.880, 119.0], ["M9", 146.880, 125.0], ["M9", 146.880, 131.0],
  ["M9", 190.080, 19.0], ["M9", 190.080, 25.0], ["M9", 190.080, 31.0],
  ["M9", 190.080, 69.0], ["M9", 190.080, 75.0], ["M9", 190.080, 81.0],
  ["M9", 190.080, 119.0], ["M9", 190.080, 125.0], ["M9", 190.080, 131.0],
  ["M9", 233.280, 19.0], ["M9", 233.280, 25.0], ["M9", 233.280, 31.0],
  ["M9", 233.280, 69.0], ["M9", 233.280, 75.0], ["M9", 233.280, 81.0],
  ["M9", 233.280, 119.0], ["M9", 233.280, 125.0], ["M9", 233.280, 131.0],
  ["M9", 276.480, 19.0], ["M9", 276.480, 25.0], ["M9", 276.480, 31.0],
  ["M9", 276.480, 69.0], ["M9", 276.480, 75.0], ["M9", 276.480, 81.0],
  ["M9", 276.480, 119.0], ["M9", 276.480, 125.0], ["M9", 276.480, 131.0],
  ["M9", 319.680, 19.0], ["M9", 319.680, 25.0], ["M9", 319.680, 31.0],
  ["M9", 319.680, 69.0], ["M9", 319.680, 75.0], ["M9", 319.680, 81.0],
  ["M9", 319.680, 119.0], ["M9", 319.680, 125.0], ["M9", 319.680, 131.0],
  ["M9", 362.880, 19.0], ["M9", 362.880, 25.0], ["M9", 362.880, 31.0],
  ["M9", 362.880, 69.0], ["M9", 362.880, 75.0], ["M9", 362.880, 81.0],
  ["M9", 362.880, 119.0], ["M9", 362.880, 125.0], ["M9", 362.880, 131.0],
  ["M9", 406.080, 19.0], ["M9", 406.080, 25.0], ["M9", 406.080, 31.0],
  ["M9", 406.080, 69.0], ["M9", 406.080, 75.0], ["M9", 406.080, 81.0],
  ["M9", 406.080, 119.0], ["M9", 406.080, 125.0], ["M9", 406.080, 131.0],
  ["M9", 449.280, 19.0], ["M9", 449.280, 25.0], ["M9", 449.280, 31.0],
  ["M9", 449.280, 69.0], ["M9", 449.280, 75.0], ["M9", 449.280, 81.0],
  ["M9", 449.280, 119.0], ["M9", 449.280, 125.0], ["M9", 449.280, 131.0],
  ["M9", 492.480, 19.0], ["M9", 492.480, 25.0], ["M9", 492.480, 31.0],
  ["M9", 492.480, 69.0], ["M9", 492.480, 75.0], ["M9", 492.480, 81.0],
  ["M9", 492.480, 119.0], ["M9", 492.480, 125.0], ["M9", 492.480, 131.0],
  ["M9", 535.680, 19.0], ["M9", 535.680, 25.0], ["M9", 535.680, 31.0],
  ["M9", 535.680, 69.0], ["M9", 535.680, 75.0], ["M9", 535.680, 81.0],
  ["M9", 535.680, 119.0], ["M9", 535.680, 125.0], ["M9", 535.680, 131.0],
  ["M9", 578.880, 19.0], ["M9", 578.880, 25.0], ["M9", 578.880, 31.0],
  ["M9", 578.880, 69.0], ["M9", 578.880, 75.0], ["M9", 578.880, 81.0],
  ["M9", 578.880, 119.0], ["M9", 578.880, 125.0], ["M9", 578.880, 131.0],
  ["M9", 622.080, 19.0], ["M9", 622.080, 25.0], ["M9", 622.080, 31.0],
  ["M9", 622.080, 69.0], ["M9", 622.080, 75.0], ["M9", 622.080, 81.0],
  ["M9", 622.080, 119.0], ["M9", 622.080, 125.0], ["M9", 622.080, 131.0],
  ["M9", 665.280, 19.0], ["M9", 665.280, 25.0], ["M9", 665.280, 31.0],
  ["M9", 665.280, 69.0], ["M9", 665.280, 75.0], ["M9", 665.280, 81.0],
  ["M9", 665.280, 119.0], ["M9", 665.280, 125.0], ["M9", 665.280, 131.0],
  ["M9", 708.480, 19.0], ["M9", 708.480, 25.0], ["M9", 708.480, 31.0],
  ["M9", 708.480, 69.0], ["M9", 708.480, 75.0], ["M9", 708.480, 81.0],
  ["M9", 708.480, 119.0], ["M9", 708.480, 125.0], ["M9", 708.480, 131.0],
  ["M9", 751.680, 19.0], ["M9", 751.680, 25.0], ["M9", 751.680, 31.0],
  ["M9", 751.680, 69.0], ["M9", 751.680, 75.0], ["M9", 751.680, 81.0],
  ["M9", 751.680, 119.0], ["M9", 751.680, 125.0], ["M9", 751.680, 131.0],
  ["M9", 794.880, 19.0], ["M9", 794.880, 25.0], ["M9", 794.880, 31.0],
  ["M9", 794.880, 69.0], ["M9", 794.880, 75.0], ["M9", 794.880, 81.0],
  ["M9", 794.880, 119.0], ["M9", 794.880, 125.0], ["M9", 794.880, 131.0],
  ["M9", 838.080, 19.0], ["M9", 838.080, 25.0], ["M9", 838.080, 31.0],
  ["M9", 838.080, 69.0], ["M9", 838.080, 75.0], ["M9", 838.080, 81.0],
  ["M9", 838.080, 119.0], ["M9", 838.080, 125.0], ["M9", 838.080, 131.0],
  ["M9", 881.280, 19.0], ["M9", 881.280, 25.0], ["M9", 881.280, 31.0],
  ["M9", 881.280, 69.0], ["M9", 881.280, 75.0], ["M9", 881.280, 81.0],
  ["M9", 881.280, 119.0], ["M9", 881.280, 125.0], ["M9", 881.280, 131.0],
  ["M9", 924.480, 19.0], ["M9", 924.480, 25.0], ["M9", 924.480, 31.0],
  ["M9", 924.480, 69.0], ["M9", 924.480, 75.0], ["M9", 924.480, 81.0],
  ["M9", 924.480, 119.0], ["M9", 924.480, 125.0], ["M9", 924.480, 131.0],
  ["M9", 967.680, 19.0], ["M9", 967.680, 25.0], ["M9", 967.680, 31.0],
  ["M9", 967.680, 69.0], ["M9", 967.680, 75.0], ["M9", 967.680, 81.0],
  ["M9", 967.680, 119.0], ["M9", 967.680, 125.0], ["M9", 967.680, 131.0],
  ["M9", 1010.880, 19.0], ["M9", 1010.880, 25.0], ["M9", 1010.880, 31.0],
  ["M9", 1010.880, 69.0], ["M9", 1010.880, 75.0], ["M9", 1010.880, 81.0],
  ["M9", 1010.880, 119.0], ["M9", 1010.880, 125.0], ["M9", 1010.880, 131.0],
  ["M9", 1054.080, 19.0], ["M9", 1054.080, 25.0], ["M9", 1054.080, 31.0],
  ["M9", 1054.080, 69.0], ["M9", 1054.080, 75.0], ["M9", 1054.080, 81.0],
  ["M9", 1054.080, 119.0], ["M9", 1054.080, 125.0], ["M9", 1054.080, 131.0],
  ["M9", 1097.280, 19.0], ["M9", 1097.280, 25.0], ["M9", 1097.280, 31.0],
  ["M9", 1097.280, 69.0], ["M9", 1097.280, 75.0], ["M9", 1097.280, 81.0],
  ["M9", 1097.280, 119.0], ["M9", 1097.280, 125.0], ["M9", 1097.280, 131.0],
]
sources.VSS = [
  ["M9", 28.080, 19.0], ["M9", 28.080, 25.0], ["M9", 28.080, 31.0],
  ["M9", 28.080, 69.0], ["M9", 28.080, 75.0], ["M9", 28.080, 81.0],
  ["M9", 28.080, 119.0], ["M9", 28.080, 125.0], ["M9", 28.080, 131.0],
  ["M9", 71.280, 19.0], ["M9", 71.280, 25.0], ["M9", 71.280, 31.0],
  ["M9", 71.280, 69.0], ["M9", 71.280, 75.0], ["M9", 71.280, 81.0],
  ["M9", 71.280, 119.0], ["M9", 71.280, 125.0], ["M9", 71.280, 131.0],
  ["M9", 114.480, 19.0], ["M9", 114.480, 25.0], ["M9", 114.480, 31.0],
  ["M9", 114.480, 69.0], ["M9", 114.480, 75.0], ["M9", 114.480, 81.0],
  ["M9", 114.480, 119.0], ["M9", 114.480, 125.0], ["M9", 114.480, 131.0],
  ["M9", 157.680, 19.0], ["M9", 157.680, 25.0], ["M9", 157.680, 31.0],
  ["M9", 157.680, 69.0], ["M9", 157.680, 75.0], ["M9", 157.680, 81.0],
  ["M9", 157.680, 119.0], ["M9", 157.680, 125.0], ["M9", 157.680, 131.0],
  ["M9", 200.880, 19.0], ["M9", 200.880, 25.0], ["M9", 200.880, 31.0],
  ["M9", 200.880, 69.0], ["M9", 200.880, 75.0], ["M9", 200.880, 81.0],
  ["M9", 200.880, 119.0], ["M9", 200.880, 125.0], ["M9", 200.880, 131.0],
  ["M9", 244.080, 19.0], ["M9", 244.080, 25.0], ["M9", 244.080, 31.0],
  ["M9", 244.080, 69.0], ["M9", 244.080, 75.0], ["M9", 244.080, 81.0],
  ["M9", 244.080, 119.0], ["M9", 244.080, 125.0], ["M9", 244.080, 131.0],
  ["M9", 287.280, 19.0], ["M9", 287.280, 25.0], ["M9", 287.280, 31.0],
  ["M9", 287.280, 69.0], ["M9", 287.280, 75.0], ["M9", 287.280, 81.0],
  ["M9", 287.280, 119.0], ["M9", 287.280, 125.0], ["M9", 287.280, 131.0],
  ["M9", 330.480, 19.0], ["M9", 330.480, 25.0], ["M9", 330.480, 31.0],
  ["M9", 330.480, 69.0], ["M9", 330.480, 75.0], ["M9", 330.480, 81.0],
  ["M9", 330.480, 119.0], ["M9", 330.480, 125.0], ["M9", 330.480, 131.0],
  ["M9", 373.680, 19.0], ["M9", 373.680, 25.0], ["M9", 373.680, 31.0],
  ["M9", 373.680, 69.0], ["M9", 373.680, 75.0], ["M9", 373.680, 81.0],
  ["M9", 373.680, 119.0], ["M9", 373.680, 125.0], ["M9", 373.680, 131.0],
  ["M9", 416.880, 19.0], ["M9", 416.880, 25.0], ["M9", 416.880, 31.0],
  ["M9", 416.880, 69.0], ["M9", 416.880, 75.0], ["M9", 416.880, 81.0],
  ["M9", 416.880, 119.0], ["M9", 416.880, 125.0], ["M9", 416.880, 131.0],
  ["M9", 460.080, 19.0], ["M9", 460.080, 25.0], ["M9", 460.080, 31.0],
  ["M9", 460.080, 69.0], ["M9", 460.080, 75.0], ["M9", 460.080, 81.0],
  ["M9", 460.080, 119.0], ["M9", 460.080, 125.0], ["M9", 460.080, 131.0],
  ["M9", 503.280, 19.0], ["M9", 503.280, 25.0], ["M9", 503.280, 31.0],
  ["M9", 503.280, 69.0], ["M9", 503.280, 75.0], ["M9", 503.280, 81.0],
  ["M9", 503.280, 119.0], ["M9", 503.280, 125.0], ["M9", 503.280, 131.0],
  ["M9", 546.480, 19.0], ["M9", 546.480, 25.0], ["M9", 546.480, 31.0],
  ["M9", 546.480, 69.0], ["M9", 546.480, 75.0], ["M9", 546.480, 81.0],
  ["M9", 546.480, 119.0], ["M9", 546.480, 125.0], ["M9", 546.480, 131.0],
  ["M9", 589.680, 19.0], ["M9", 589.680, 25.0], ["M9", 589.680, 31.0],
  ["M9", 589.680, 69.0], ["M9", 589.680, 75.0], ["M9", 589.680, 81.0],
  ["M9", 589.680, 119.0], ["M9", 589.680, 125.0], ["M9", 589.680, 131.0],
  ["M9", 632.880, 19.0], ["M9", 632.880, 25.0], ["M9", 632.880, 31.0],
  ["M9", 632.880, 69.0], ["M9", 632.880, 75.0], ["M9", 632.880, 81.0],
  ["M9", 632.880, 119.0], ["M9", 632.880, 125.0], ["M9", 632.880, 131.0],
  ["M9", 676.080, 19.0], ["M9", 676.080, 25.0], ["M9", 676.080, 31.0],
  ["M9", 676.080, 69.0], ["M9", 676.080, 75.0], ["M9", 676.080, 81.0],
  ["M9", 676.080, 119.0], ["M9", 676.080, 125.0], ["M9", 676.080, 131.0],
  ["M9", 719.280, 19.0], ["M9", 719.280, 25.0], ["M9", 719.280, 31.0],
  ["M9", 719.280, 69.0], ["M9", 719.280, 75.0], ["M9", 719.280, 81.0],
  ["M9", 719.280, 119.0], ["M9", 719.280, 125.0], ["M9", 719.280, 131.0],
  ["M9", 762.480, 19.0], ["M9", 762.480, 25.0], ["M9", 762.480, 31.0],
  ["M9", 762.480, 69.0], ["M9", 762.480, 75.0], ["M9", 762.480, 81.0],
  ["M9", 762.480, 119.0], ["M9", 762.480, 125.0], ["M9", 762.480, 131.0],
  ["M9", 805.680, 19.0], ["M9", 805.680, 25.0], ["M9", 805.680, 31.0],
  ["M9", 805.680, 69.0], ["M9", 805.680, 75.0], ["M9", 805.680, 81.0],
  ["M9", 805.680, 119.0], ["M9", 805.680, 125.0], ["M9", 805.680, 131.0],
  ["M9", 848.880, 19.0], ["M9", 848.880, 25.0], ["M9", 848.880, 31.0],
  ["M9", 848.880, 69.0], ["M9", 848.880, 75.0], ["M9", 848.880, 81.0],
  ["M9", 848.880, 119.0], ["M9", 848.880, 125.0], ["M9", 848.880, 131.0],
  ["M9", 892.080, 19.0], ["M9", 892.080, 25.0], ["M9", 892.080, 31.0],
  ["M9", 892.080, 69.0], ["M9", 892.080, 75.0], ["M9", 892.080, 81.0],
  ["M9", 892.080, 119.0], ["M9", 892.080, 125.0], ["M9", 892.080, 131.0],
  ["M9", 935.280, 19.0], ["M9", 935.280, 25.0], ["M9", 935.280, 31.0],
  ["M9", 935.280, 69.0], ["M9", 935.280, 75.0], ["M9", 935.280, 81.0],
  ["M9", 935.280, 119.0], ["M9", 935.280, 125.0], ["M9", 935.280, 131.0],
  ["M9", 978.480, 19.0], ["M9", 978.480, 25.0], ["M9", 978.480, 31.0],
  ["M9", 978.480, 69.0], ["M9", 978.480, 75.0], ["M9", 978.480, 81.0],
  ["M9", 978.480, 119.0], ["M9", 978.480, 125.0], ["M9", 978.480, 131.0],
  ["M9", 1021.680, 19.0], ["M9", 1021.680, 25.0], ["M9", 1021.680, 31.0],
  ["M9", 1021.680, 69.0], ["M9", 1021.680, 75.0], ["M9", 1021.680, 81.0],
  ["M9", 1021.680, 119.0], ["M9", 1021.680, 125.0], ["M9", 1021.680, 131.0],
  ["M9", 1064.880, 19.0], ["M9", 1064.880, 25.0], ["M9", 1064.880, 31.0],
  ["M9", 1064.880, 69.0], ["M9", 1064.880, 75.0], ["M9", 1064.880, 81.0],
  ["M9", 1064.880, 119.0], ["M9", 1064.880, 125.0], ["M9", 1064.880, 131.0],
]

[[mode]]
name = "func"
sdc = ["flow/top/pme_top.func.sdc", "flow/top/pme_top.scan_off.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/pme_top.shift.sdc"]

[files]
synth = "build/top/pme_top.synth.v"
odb = "build/top/results/asap7/pme_top/$variant/6_final.odb"
gds = "build/top/results/asap7/pme_top/$variant/6_final.gds"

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

# Clock-domain crossings of the register path and the resets (interface
# document, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_registers.acknowledge"]
reason = "four-phase handshake of the register crossing: the request into clk through u_request_sync, the acknowledge into pclk through u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_wdata"]
to = ["u_registers.address", "u_registers.write", "u_registers.wdata"]
reason = "held by the APB side while the request is high, and taken in clk only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_rdata", "u_registers.response_error"]
to = ["u_apb.prdata", "u_apb.pslverr"]
reason = "held by the core side until the request falls, and taken in pclk only on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2", "u_apb_reset_clk.stage1", "u_apb_reset_clk.stage2"]
reason = "the APB reset clears a synchroniser in each domain asynchronously and is released through it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "scan_mode"]
reason = "the core reset clears a synchroniser in each domain, and the two port copies, asynchronously and is released through them; scan_mode holds them released"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_lane[*].u_lane.scan_in"]
reason = "scan inputs matter only in shift mode; in functional mode scan_en is 0, so the scan flops never take them"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the registers are word-addressed, so the byte bits of the address are ignored, and the response is registered in the cycle after the setup phase, so penable adds nothing (interface document, APB)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops after floorplan, and its two chains (16 on clk, 17 on pclk) are stitched after global placement; the RTL ties their scan_out to 0"
