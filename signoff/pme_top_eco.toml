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
  # other cells removed: 725
  "_12979_",
  "_13153_",
  "_13154_",
  "_13155_",
  "_13156_",
  "_13157_",
  "_13158_",
  "_13159_",
  "_13160_",
  "_13161_",
  "_13162_",
  "_13163_",
  "_13164_",
  "_13165_",
  "_13166_",
  "_13167_",
  "_13168_",
  "_13169_",
  "_13170_",
  "_13171_",
  "_13172_",
  "_13173_",
  "_13174_",
  "_13175_",
  "_13176_",
  "_13177_",
  "_13178_",
  "_13179_",
  "_13180_",
  "_13181_",
  "_13182_",
  "_13183_",
  "_13184_",
  "_13185_",
  "_13186_",
  "_13187_",
  "_13188_",
  "_13189_",
  "_13190_",
  "_13191_",
  "_13192_",
  "_13193_",
  "_13194_",
  "_13195_",
  "_19180_",
  "_19184_",
  "_19188_",
  "_19189_",
  "_19191_",
  "_19192_",
  "_19194_",
  "_19195_",
  "_19197_",
  "_19198_",
  "_19200_",
  "_19201_",
  "_19204_",
  "_19205_",
  "_19207_",
  "_19208_",
  "_19210_",
  "_19211_",
  "_19214_",
  "_19215_",
  "_19218_",
  "_19219_",
  "_19222_",
  "_19223_",
  "_19225_",
  "_19226_",
  "_19228_",
  "_19229_",
  "_19231_",
  "_19232_",
  "_19234_",
  "_19235_",
  "_19238_",
  "_19239_",
  "_19241_",
  "_19242_",
  "_19244_",
  "_19245_",
  "_19248_",
  "_19249_",
  "_19252_",
  "_19253_",
  "_19256_",
  "_19257_",
  "_19259_",
  "_19260_",
  "_19262_",
  "_19263_",
  "_19265_",
  "_19266_",
  "_19268_",
  "_19269_",
  "_19272_",
  "_19273_",
  "_19275_",
  "_19276_",
  "_19278_",
  "_19279_",
  "_19282_",
  "_19283_",
  "_19286_",
  "_19287_",
  "_19290_",
  "_19291_",
  "_19293_",
  "_19294_",
  "_19296_",
  "_19297_",
  "_19299_",
  "_19300_",
  "_19302_",
  "_19303_",
  "_19306_",
  "_19307_",
  "_19309_",
  "_19310_",
  "_19312_",
  "_19313_",
  "_19315_",
  "_19316_",
  "_19318_",
  "_19319_",
  "_19321_",
  "_19322_",
  "_19324_",
  "_19325_",
  "_19327_",
  "_19328_",
  "_19329_",
  "_19330_",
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
  "_19343_",
  "_19344_",
  "_19345_",
  "_19346_",
  "_19347_",
  "_19349_",
  "_19350_",
  "_19351_",
  "_19352_",
  "_19353_",
  "_19354_",
  "_19355_",
  "_19356_",
  "_19357_",
  "_19358_",
  "_19359_",
  "_19360_",
  "_19361_",
  "_19362_",
  "_19363_",
  "_19365_",
  "_19366_",
  "_19367_",
  "_19368_",
  "_19369_",
  "_19370_",
  "_19371_",
  "_19372_",
  "_19373_",
  "_19374_",
  "_19375_",
  "_19376_",
  "_19377_",
  "_19378_",
  "_19379_",
  "_19381_",
  "_19382_",
  "_19383_",
  "_19384_",
  "_19385_",
  "_19386_",
  "_19387_",
  "_19388_",
  "_19389_",
  "_19390_",
  "_19391_",
  "_19392_",
  "_19393_",
  "_19394_",
  "_19395_",
  "_19397_",
  "_19398_",
  "_19399_",
  "_19400_",
  "_19401_",
  "_19402_",
  "_19403_",
  "_19404_",
  "_19405_",
  "_19406_",
  "_19407_",
  "_19408_",
  "_19409_",
  "_19410_",
  "_19411_",
  "_19413_",
  "_19414_",
  "_19415_",
  "_19416_",
  "_19417_",
  "_19418_",
  "_19419_",
  "_19420_",
  "_19421_",
  "_19422_",
  "_19423_",
  "_19424_",
  "_19425_",
  "_19426_",
  "_19427_",
  "_19429_",
  "_19430_",
  "_19431_",
  "_19432_",
  "_19433_",
  "_19434_",
  "_19435_",
  "_19436_",
  "_19437_",
  "_19438_",
  "_19439_",
  "_19440_",
  "_19441_",
  "_19442_",
  "_19443_",
  "_19445_",
  "_19446_",
  "_19447_",
  "_19448_",
  "_19449_",
  "_19450_",
  "_19451_",
  "_19452_",
  "_19453_",
  "_19454_",
  "_19455_",
  "_19456_",
  "_19457_",
  "_19458_",
  "_19459_",
  "_19460_",
  "_19461_",
  "_19462_",
  "_19463_",
  "_19464_",
  "_19465_",
  "_19466_",
  "_19467_",
  "_19468_",
  "_19472_",
  "_19475_",
  "_19476_",
  "_19477_",
  "_19478_",
  "_19479_",
  "_19480_",
  "_19481_",
  "_19482_",
  "_19483_",
  "_19484_",
  "_19485_",
  "_19486_",
  "_19488_",
  "_19489_",
  "_19490_",
  "_19491_",
  "_19492_",
  "_19493_",
  "_19494_",
  "_19495_",
  "_19496_",
  "_19498_",
  "_19499_",
  "_19500_",
  "_19501_",
  "_19502_",
  "_19503_",
  "_19504_",
  "_19505_",
  "_19506_",
  "_19509_",
  "_19510_",
  "_19511_",
  "_19512_",
  "_19513_",
  "_19514_",
  "_19515_",
  "_19516_",
  "_19517_",
  "_19518_",
  "_19519_",
  "_19520_",
  "_19522_",
  "_19523_",
  "_19524_",
  "_19525_",
  "_19526_",
  "_19527_",
  "_19528_",
  "_19529_",
  "_19530_",
  "_19532_",
  "_19533_",
  "_19534_",
  "_19535_",
  "_19536_",
  "_19537_",
  "_19538_",
  "_19539_",
  "_19540_",
  "_19543_",
  "_19544_",
  "_19545_",
  "_19546_",
  "_19547_",
  "_19548_",
  "_19549_",
  "_19550_",
  "_19551_",
  "_19552_",
  "_19553_",
  "_19554_",
  "_19556_",
  "_19557_",
  "_19558_",
  "_19559_",
  "_19560_",
  "_19561_",
  "_19562_",
  "_19563_",
  "_19564_",
  "_19566_",
  "_19567_",
  "_19568_",
  "_19569_",
  "_19570_",
  "_19571_",
  "_19572_",
  "_19573_",
  "_19574_",
  "_19577_",
  "_19578_",
  "_19579_",
  "_19580_",
  "_19581_",
  "_19582_",
  "_19583_",
  "_19584_",
  "_19585_",
  "_19586_",
  "_19587_",
  "_19588_",
  "_19590_",
  "_19591_",
  "_19592_",
  "_19593_",
  "_19594_",
  "_19595_",
  "_19596_",
  "_19597_",
  "_19598_",
  "_19599_",
  "_19600_",
  "_19601_",
  "_19602_",
  "_19603_",
  "_19604_",
  "_19605_",
  "_19606_",
  "_19607_",
  "_19608_",
  "_19609_",
  "_19610_",
  "_19611_",
  "_19612_",
  "_19613_",
  "_19614_",
  "_19615_",
  "_19616_",
  "_22942_",
  "_22943_",
  "_22944_",
  "_22945_",
  "_22946_",
  "_22952_",
  "_22953_",
  "_22954_",
  "_22955_",
  "_22956_",
  "_22957_",
  "_22958_",
  "_22959_",
  "_22960_",
  "_22961_",
  "_22962_",
  "_22963_",
  "_22964_",
  "_22965_",
  "_22966_",
  "_22967_",
  "_23149_",
  "clock_branch_27",
  "clock_branch_28",
  "clock_leaf_155",
  "clock_leaf_169",
  "clock_leaf_170",
  "clock_leaf_171",
  "clock_leaf_172",
  "clock_leaf_173",
  "clock_leaf_174",
  "clock_leaf_175",
  "hold10466",
  "hold9378",
  "hold9379",
  "hold9478",
  "hold9482",
  "hold9503",
  "hold9526",
  "hold9534",
  "hold9541",
  "hold9542",
  "hold9545",
  "hold9569",
  "hold9578",
  "input89",
  "load_slew10474",
  "load_slew10475",
  "load_slew10732",
  "load_slew10733",
  "load_slew10744",
  "load_slew10765",
  "load_slew10766",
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
  "place7038",
  "place7039",
  "place7040",
  "place7041",
  "place7281",
  "place7282",
  "place7283",
  "place7284",
  "place7285",
  "place7286",
  "place7287",
  "place7974",
  "place8228",
  "place8229",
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
  "place8402",
  "place8403",
  "place8404",
  "place8405",
  "place8406",
  "place8407",
  "place8417",
  "place8418",
  "place8419",
  "place8420",
  "place8421",
  "place8422",
  "place8423",
  "place8424",
  "place8434",
  "place8907",
  "place8908",
  "place8909",
  "place8910",
  "wire10050",
  "wire10224",
  "wire10225",
  "wire10226",
  "wire10227",
  "wire10228",
  "wire10597",
  "wire10598",
  "wire10599",
  "wire10600",
  "wire10601",
  "wire10602",
  "wire10603",
  "wire10604",
  "wire10605",
  "wire10606",
  "wire10607",
  "wire10608",
  "wire10609",
  "wire10610",
  "wire10676",
  "wire10741",
  "wire10742",
  "wire10743",
  "wire10745",
  "wire10746",
  "wire10747",
  "wire10748",
  "wire8937",
  "wire9013",
  "wire9014",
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
