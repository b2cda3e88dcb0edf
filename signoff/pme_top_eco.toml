include = "signoff/pme_top.limits.toml"
name = "pme_top-eco"
design = "designs/pme_top_eco.json"
# the strip's eight lanes and 3,600 scan flops outlast the stock time-outs
patience = 3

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
sdc = ["eco/pme_top_eco.func.sdc", "flow/top/pme_top.scan_off.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/pme_top_eco.shift.sdc"]

# The RTL is the patched copy that make eco-rtl writes; the database is the base
# tree's with the ECO script's changes.
[files]
synth = "build/eco/pme_top_eco.synth.v"
odb = "build/top/results/asap7/pme_top/eco/6_final.odb"
gds = "build/top/results/asap7/pme_top/eco/6_final.gds"

[frozen]
start = "build/top/results/asap7/pme_top/closed/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = """The ECO removes the east event stage (u_event_east, 91 flops) and its reset copy (u_evt_port_reset), together with the logic, repeaters, hold buffers and port buffers that then drive nothing, and the old cones of the registers whose inputs it rebuilds. The clock buffers that fed only removed flops are left without sinks and go, and are listed with the other removed cells. The new port stage's 45 flops join leaves of the tree at the south centre, none past 20 registers and no BUFx2 leaf past 15; its 46 event outputs each get a port buffer. The 46 event pins move from the east edge to the centre of the south edge, between scan_mode and scan_out[16]. The list below is generated from the closed base and the ECO's database by make eco-frozen (eco/frozen_except.tcl) and written here by eco/frozen_splice.py, both run by make signoff before the change order's sign-off."""
except = [
  # event pins, moved to the south centre, and pins whose neighbour changed: 1
  "evt_*",
  "scan_out[16]",
  # east stage and its reset copy
  "u_event_east.*", "u_evt_port_reset/*",
  # new registers on the clock tree: 45
  "u_event_south.*",
  # other cells removed: 730
  "_12945_",
  "_13119_",
  "_13120_",
  "_13121_",
  "_13122_",
  "_13123_",
  "_13124_",
  "_13125_",
  "_13126_",
  "_13127_",
  "_13128_",
  "_13129_",
  "_13130_",
  "_13131_",
  "_13132_",
  "_13133_",
  "_13134_",
  "_13135_",
  "_13136_",
  "_13137_",
  "_13138_",
  "_13139_",
  "_13140_",
  "_13141_",
  "_13142_",
  "_13143_",
  "_13144_",
  "_13145_",
  "_13146_",
  "_13147_",
  "_13148_",
  "_13149_",
  "_13150_",
  "_13151_",
  "_13152_",
  "_13153_",
  "_13154_",
  "_13155_",
  "_13156_",
  "_13157_",
  "_13158_",
  "_13159_",
  "_13160_",
  "_13161_",
  "_18721_",
  "_18725_",
  "_18729_",
  "_18730_",
  "_18732_",
  "_18733_",
  "_18735_",
  "_18736_",
  "_18738_",
  "_18739_",
  "_18741_",
  "_18742_",
  "_18745_",
  "_18746_",
  "_18748_",
  "_18749_",
  "_18751_",
  "_18752_",
  "_18755_",
  "_18756_",
  "_18759_",
  "_18760_",
  "_18763_",
  "_18764_",
  "_18766_",
  "_18767_",
  "_18769_",
  "_18770_",
  "_18772_",
  "_18773_",
  "_18775_",
  "_18776_",
  "_18779_",
  "_18780_",
  "_18782_",
  "_18783_",
  "_18785_",
  "_18786_",
  "_18789_",
  "_18790_",
  "_18793_",
  "_18794_",
  "_18797_",
  "_18798_",
  "_18800_",
  "_18801_",
  "_18803_",
  "_18804_",
  "_18806_",
  "_18807_",
  "_18809_",
  "_18810_",
  "_18813_",
  "_18814_",
  "_18816_",
  "_18817_",
  "_18819_",
  "_18820_",
  "_18823_",
  "_18824_",
  "_18827_",
  "_18828_",
  "_18831_",
  "_18832_",
  "_18834_",
  "_18835_",
  "_18837_",
  "_18838_",
  "_18840_",
  "_18841_",
  "_18843_",
  "_18844_",
  "_18847_",
  "_18848_",
  "_18850_",
  "_18851_",
  "_18853_",
  "_18854_",
  "_18856_",
  "_18857_",
  "_18859_",
  "_18860_",
  "_18862_",
  "_18863_",
  "_18865_",
  "_18866_",
  "_18868_",
  "_18869_",
  "_19055_",
  "_19056_",
  "_19059_",
  "_19060_",
  "_19061_",
  "_19062_",
  "_19063_",
  "_19064_",
  "_19065_",
  "_19066_",
  "_19067_",
  "_19068_",
  "_19069_",
  "_19070_",
  "_19071_",
  "_19072_",
  "_19073_",
  "_19075_",
  "_19076_",
  "_19077_",
  "_19078_",
  "_19079_",
  "_19080_",
  "_19081_",
  "_19082_",
  "_19083_",
  "_19084_",
  "_19085_",
  "_19086_",
  "_19087_",
  "_19088_",
  "_19089_",
  "_19091_",
  "_19092_",
  "_19093_",
  "_19094_",
  "_19095_",
  "_19096_",
  "_19097_",
  "_19098_",
  "_19099_",
  "_19100_",
  "_19101_",
  "_19102_",
  "_19103_",
  "_19104_",
  "_19105_",
  "_19107_",
  "_19108_",
  "_19109_",
  "_19110_",
  "_19111_",
  "_19112_",
  "_19113_",
  "_19114_",
  "_19115_",
  "_19116_",
  "_19117_",
  "_19118_",
  "_19119_",
  "_19120_",
  "_19121_",
  "_19123_",
  "_19124_",
  "_19125_",
  "_19126_",
  "_19127_",
  "_19128_",
  "_19129_",
  "_19130_",
  "_19131_",
  "_19132_",
  "_19133_",
  "_19134_",
  "_19135_",
  "_19136_",
  "_19137_",
  "_19139_",
  "_19140_",
  "_19141_",
  "_19142_",
  "_19143_",
  "_19144_",
  "_19145_",
  "_19146_",
  "_19147_",
  "_19148_",
  "_19149_",
  "_19150_",
  "_19151_",
  "_19152_",
  "_19153_",
  "_19155_",
  "_19156_",
  "_19157_",
  "_19158_",
  "_19159_",
  "_19160_",
  "_19161_",
  "_19162_",
  "_19163_",
  "_19164_",
  "_19165_",
  "_19166_",
  "_19167_",
  "_19168_",
  "_19169_",
  "_19171_",
  "_19172_",
  "_19173_",
  "_19174_",
  "_19175_",
  "_19176_",
  "_19177_",
  "_19178_",
  "_19179_",
  "_19180_",
  "_19181_",
  "_19182_",
  "_19183_",
  "_19184_",
  "_19185_",
  "_19186_",
  "_19187_",
  "_19188_",
  "_19189_",
  "_19190_",
  "_19191_",
  "_19192_",
  "_19193_",
  "_19194_",
  "_19198_",
  "_19201_",
  "_19202_",
  "_19203_",
  "_19204_",
  "_19205_",
  "_19206_",
  "_19207_",
  "_19208_",
  "_19209_",
  "_19210_",
  "_19211_",
  "_19212_",
  "_19214_",
  "_19215_",
  "_19216_",
  "_19217_",
  "_19218_",
  "_19219_",
  "_19220_",
  "_19221_",
  "_19222_",
  "_19224_",
  "_19225_",
  "_19226_",
  "_19227_",
  "_19228_",
  "_19229_",
  "_19230_",
  "_19231_",
  "_19232_",
  "_19235_",
  "_19236_",
  "_19237_",
  "_19238_",
  "_19239_",
  "_19240_",
  "_19241_",
  "_19242_",
  "_19243_",
  "_19244_",
  "_19245_",
  "_19246_",
  "_19248_",
  "_19249_",
  "_19250_",
  "_19251_",
  "_19252_",
  "_19253_",
  "_19254_",
  "_19255_",
  "_19256_",
  "_19258_",
  "_19259_",
  "_19260_",
  "_19261_",
  "_19262_",
  "_19263_",
  "_19264_",
  "_19265_",
  "_19266_",
  "_19269_",
  "_19270_",
  "_19271_",
  "_19272_",
  "_19273_",
  "_19274_",
  "_19275_",
  "_19276_",
  "_19277_",
  "_19278_",
  "_19279_",
  "_19280_",
  "_19282_",
  "_19283_",
  "_19284_",
  "_19285_",
  "_19286_",
  "_19287_",
  "_19288_",
  "_19289_",
  "_19290_",
  "_19292_",
  "_19293_",
  "_19294_",
  "_19295_",
  "_19296_",
  "_19297_",
  "_19298_",
  "_19299_",
  "_19300_",
  "_19303_",
  "_19304_",
  "_19305_",
  "_19306_",
  "_19307_",
  "_19308_",
  "_19309_",
  "_19310_",
  "_19311_",
  "_19312_",
  "_19313_",
  "_19314_",
  "_19316_",
  "_19317_",
  "_19318_",
  "_19319_",
  "_19320_",
  "_19321_",
  "_19322_",
  "_19323_",
  "_19324_",
  "_19325_",
  "_19326_",
  "_19327_",
  "_19328_",
  "_19329_",
  "_19330_",
  "_19331_",
  "_19332_",
  "_19333_",
  "_19334_",
  "_19335_",
  "_19336_",
  "_19337_",
  "_19338_",
  "_19339_",
  "_19340_",
  "_19341_",
  "_19342_",
  "_22882_",
  "_22883_",
  "_22884_",
  "_22885_",
  "_22886_",
  "_22892_",
  "_22893_",
  "_22897_",
  "_22898_",
  "_22899_",
  "_22900_",
  "_22901_",
  "_22902_",
  "_22903_",
  "_22904_",
  "_22905_",
  "_22906_",
  "_22907_",
  "_22908_",
  "_22909_",
  "_22910_",
  "_23098_",
  "clock_branch_31",
  "clock_branch_32",
  "clock_leaf_180",
  "clock_leaf_181",
  "clock_leaf_182",
  "clock_leaf_183",
  "clock_leaf_184",
  "clock_leaf_185",
  "clock_leaf_186",
  "clock_leaf_187",
  "hold10356",
  "hold9390",
  "hold9391",
  "hold9478",
  "hold9497",
  "hold9502",
  "hold9519",
  "hold9528",
  "hold9531",
  "hold9536",
  "hold9543",
  "hold9547",
  "hold9578",
  "hold9580",
  "hold9595",
  "input89",
  "load_slew10379",
  "load_slew10380",
  "load_slew10645",
  "load_slew10770",
  "load_slew10791",
  "load_slew8999",
  "output309",
  "output310",
  "output311",
  "output312",
  "output313",
  "output314",
  "output315",
  "output316",
  "output317",
  "output318",
  "output319",
  "output320",
  "output321",
  "output322",
  "output323",
  "output324",
  "output325",
  "output326",
  "output327",
  "output328",
  "output329",
  "output330",
  "output331",
  "output332",
  "output333",
  "output334",
  "output335",
  "output336",
  "output337",
  "output338",
  "output339",
  "output340",
  "output341",
  "output342",
  "output343",
  "output344",
  "output345",
  "output346",
  "output347",
  "output348",
  "output349",
  "output350",
  "output351",
  "output352",
  "output353",
  "place7034",
  "place7035",
  "place7038",
  "place7039",
  "place7259",
  "place7260",
  "place7261",
  "place7262",
  "place7263",
  "place8221",
  "place8222",
  "place8223",
  "place8226",
  "place8227",
  "place8228",
  "place8229",
  "place8230",
  "place8231",
  "place8232",
  "place8233",
  "place8234",
  "place8235",
  "place8236",
  "place8237",
  "place8238",
  "place8239",
  "place8240",
  "place8241",
  "place8242",
  "place8243",
  "place8244",
  "place8245",
  "place8246",
  "place8247",
  "place8248",
  "place8249",
  "place8250",
  "place8251",
  "place8252",
  "place8253",
  "place8254",
  "place8255",
  "place8256",
  "place8257",
  "place8258",
  "place8259",
  "place8260",
  "place8261",
  "place8262",
  "place8263",
  "place8264",
  "place8265",
  "place8266",
  "place8267",
  "place8268",
  "place8269",
  "place8270",
  "place8271",
  "place8272",
  "place8273",
  "place8274",
  "place8275",
  "place8276",
  "place8277",
  "place8278",
  "place8279",
  "place8280",
  "place8281",
  "place8282",
  "place8283",
  "place8284",
  "place8285",
  "place8286",
  "place8287",
  "place8288",
  "place8289",
  "place8290",
  "place8291",
  "place8292",
  "place8293",
  "place8294",
  "place8295",
  "place8296",
  "place8297",
  "place8298",
  "place8299",
  "place8300",
  "place8301",
  "place8302",
  "place8303",
  "place8304",
  "place8305",
  "place8306",
  "place8307",
  "place8308",
  "place8309",
  "place8310",
  "place8311",
  "place8312",
  "place8313",
  "place8314",
  "place8315",
  "place8316",
  "place8317",
  "place8318",
  "place8319",
  "place8320",
  "place8321",
  "place8322",
  "place8323",
  "place8324",
  "place8325",
  "place8326",
  "place8327",
  "place8328",
  "place8329",
  "place8330",
  "place8331",
  "place8332",
  "place8333",
  "place8334",
  "place8335",
  "place8336",
  "place8337",
  "place8338",
  "place8339",
  "place8340",
  "place8341",
  "place8342",
  "place8343",
  "place8344",
  "place8345",
  "place8346",
  "place8347",
  "place8348",
  "place8349",
  "place8350",
  "place8351",
  "place8352",
  "place8353",
  "place8354",
  "place8355",
  "place8356",
  "place8357",
  "place8358",
  "place8359",
  "place8360",
  "place8361",
  "place8362",
  "place8363",
  "place8364",
  "place8365",
  "place8366",
  "place8367",
  "place8368",
  "place8369",
  "place8370",
  "place8371",
  "place8372",
  "place8373",
  "place8374",
  "place8375",
  "place8376",
  "place8377",
  "place8378",
  "place8379",
  "place8380",
  "place8381",
  "place8382",
  "place8383",
  "place8384",
  "place8385",
  "place8386",
  "place8387",
  "place8388",
  "place8389",
  "place8390",
  "place8391",
  "place8392",
  "place8393",
  "place8394",
  "place8395",
  "place8396",
  "place8397",
  "place8398",
  "place8399",
  "place8400",
  "place8401",
  "place8413",
  "place8414",
  "place8415",
  "place8416",
  "place8417",
  "place8418",
  "place8419",
  "place8420",
  "place8421",
  "place8425",
  "place8905",
  "place8906",
  "wire10053",
  "wire10176",
  "wire10177",
  "wire10178",
  "wire10179",
  "wire10180",
  "wire10288",
  "wire10289",
  "wire10301",
  "wire10302",
  "wire10411",
  "wire10561",
  "wire10562",
  "wire10563",
  "wire10644",
  "wire10681",
  "wire10682",
  "wire10683",
  "wire10684",
  "wire10685",
  "wire10686",
  "wire10687",
  "wire10688",
  "wire10755",
  "wire10756",
  "wire10759",
  "wire10760",
  "wire10761",
  "wire10762",
  "wire10763",
  "wire10764",
  "wire10765",
  "wire10767",
  "wire10768",
  "wire10769",
  "wire8913",
  "wire9033",
  "wire9034",
]

# At most 3% of the top's cells added or moved
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_moved) / placed_cells"
max = 3.0

[[goal]]
figure = "eco_removed_cells"
value = "cells_removed"

# The south-centre event pins are held by the project's pin check (make eco-pins).

# Port environment and the budgets that the specification leaves to the implementation
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# The locked limits bind seg_* and evt_* in func at the base's 400 ps ahead of any
# entry here, so in that mode the ECO's 500 ps stands in its SDC alone. Shift has no
# locked entry, and the ECO's budgets bind there.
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
input_ns = [0.0, 0.5]

[[timing.port]]
name = "evt_ready"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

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
reason = "the core reset clears a synchroniser in each domain, and the port copy that gates seg_ready and evt_valid, asynchronously and is released through them; scan_mode holds them released"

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
