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
reason = """The ECO removes the east event stage (u_event_east, 91 flops) and its reset copy (u_evt_port_reset), together with the logic, repeaters, hold buffers and port buffers that then drive nothing, and the old cones of the registers whose inputs it rebuilds. The clock buffers that fed only removed flops are left without sinks and go; two leaves and a south head lose some sinks. The new port stage's 45 flops join four leaves that clock the root's output register at the south centre. The 46 event pins move from the east edge to the centre of the south edge, between scan_mode and scan_out[16]. The list below is generated by make eco-frozen (eco/frozen_except.tcl) from the closed base and the ECO's database."""
except = [
  # event pins, moved to the south centre, and pins whose neighbour changed: 1
  "evt_*",
  "scan_out[16]",
  # east stage and its reset copy
  "u_event_east.*", "u_evt_port_reset/*",
  # new registers on the clock tree: 45
  "u_event_south.*",
  # other cells removed: 751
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
  "_18720_",
  "_18721_",
  "_18725_",
  "_18728_",
  "_18729_",
  "_18730_",
  "_18731_",
  "_18732_",
  "_18733_",
  "_18734_",
  "_18735_",
  "_18736_",
  "_18737_",
  "_18738_",
  "_18739_",
  "_18740_",
  "_18741_",
  "_18742_",
  "_18744_",
  "_18745_",
  "_18746_",
  "_18747_",
  "_18748_",
  "_18749_",
  "_18750_",
  "_18751_",
  "_18752_",
  "_18754_",
  "_18755_",
  "_18756_",
  "_18758_",
  "_18759_",
  "_18760_",
  "_18762_",
  "_18763_",
  "_18764_",
  "_18765_",
  "_18766_",
  "_18767_",
  "_18768_",
  "_18769_",
  "_18770_",
  "_18771_",
  "_18772_",
  "_18773_",
  "_18774_",
  "_18775_",
  "_18776_",
  "_18778_",
  "_18779_",
  "_18780_",
  "_18781_",
  "_18782_",
  "_18783_",
  "_18784_",
  "_18785_",
  "_18786_",
  "_18788_",
  "_18789_",
  "_18790_",
  "_18792_",
  "_18793_",
  "_18794_",
  "_18796_",
  "_18797_",
  "_18798_",
  "_18799_",
  "_18800_",
  "_18801_",
  "_18802_",
  "_18803_",
  "_18804_",
  "_18805_",
  "_18806_",
  "_18807_",
  "_18808_",
  "_18809_",
  "_18810_",
  "_18812_",
  "_18813_",
  "_18814_",
  "_18815_",
  "_18816_",
  "_18817_",
  "_18818_",
  "_18819_",
  "_18820_",
  "_18822_",
  "_18823_",
  "_18824_",
  "_18826_",
  "_18827_",
  "_18828_",
  "_18830_",
  "_18831_",
  "_18832_",
  "_18833_",
  "_18834_",
  "_18835_",
  "_18836_",
  "_18837_",
  "_18838_",
  "_18839_",
  "_18840_",
  "_18841_",
  "_18842_",
  "_18843_",
  "_18844_",
  "_18846_",
  "_18847_",
  "_18848_",
  "_18849_",
  "_18850_",
  "_18851_",
  "_18852_",
  "_18853_",
  "_18854_",
  "_18855_",
  "_18856_",
  "_18857_",
  "_18858_",
  "_18859_",
  "_18860_",
  "_18861_",
  "_18862_",
  "_18863_",
  "_18864_",
  "_18865_",
  "_18866_",
  "_18867_",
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
  "_22624_",
  "_22625_",
  "_22626_",
  "_22627_",
  "_22628_",
  "_22881_",
  "_22882_",
  "_22883_",
  "_22884_",
  "_22885_",
  "_22886_",
  "_22891_",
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
  "clock_branch_33",
  "clock_branch_34",
  "clock_leaf_175",
  "clock_leaf_176",
  "clock_leaf_177",
  "clock_leaf_178",
  "clock_leaf_179",
  "clock_leaf_180",
  "close_hold_10201",
  "close_hold_10202",
  "close_hold_10225",
  "hold9116",
  "input89",
  "load_slew10037",
  "load_slew10038",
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
  "place6843",
  "place6844",
  "place6927",
  "place6928",
  "place6931",
  "place6932",
  "place7073",
  "place7082",
  "place7083",
  "place7084",
  "place7085",
  "place7086",
  "place7677",
  "place7927",
  "place7928",
  "place7933",
  "place7934",
  "place7935",
  "place7936",
  "place7937",
  "place7938",
  "place7939",
  "place7940",
  "place7941",
  "place7942",
  "place7943",
  "place7944",
  "place7945",
  "place7946",
  "place7947",
  "place7948",
  "place7949",
  "place7950",
  "place7951",
  "place7952",
  "place7953",
  "place7954",
  "place7955",
  "place7956",
  "place7957",
  "place7958",
  "place7959",
  "place7960",
  "place7961",
  "place7962",
  "place7963",
  "place7964",
  "place7965",
  "place7966",
  "place7967",
  "place7968",
  "place7969",
  "place7970",
  "place7971",
  "place7972",
  "place7973",
  "place7974",
  "place7975",
  "place7976",
  "place7977",
  "place7978",
  "place7979",
  "place7980",
  "place7981",
  "place7982",
  "place7983",
  "place7984",
  "place7985",
  "place7986",
  "place7987",
  "place7988",
  "place7989",
  "place7990",
  "place7991",
  "place7992",
  "place7993",
  "place7994",
  "place7995",
  "place7996",
  "place7997",
  "place7998",
  "place7999",
  "place8000",
  "place8001",
  "place8002",
  "place8003",
  "place8004",
  "place8005",
  "place8006",
  "place8007",
  "place8008",
  "place8009",
  "place8010",
  "place8011",
  "place8012",
  "place8013",
  "place8014",
  "place8015",
  "place8016",
  "place8017",
  "place8018",
  "place8019",
  "place8020",
  "place8021",
  "place8022",
  "place8023",
  "place8024",
  "place8025",
  "place8026",
  "place8027",
  "place8028",
  "place8029",
  "place8030",
  "place8031",
  "place8032",
  "place8033",
  "place8034",
  "place8035",
  "place8036",
  "place8037",
  "place8038",
  "place8039",
  "place8040",
  "place8041",
  "place8042",
  "place8043",
  "place8044",
  "place8045",
  "place8046",
  "place8047",
  "place8048",
  "place8049",
  "place8050",
  "place8051",
  "place8052",
  "place8053",
  "place8054",
  "place8055",
  "place8056",
  "place8057",
  "place8058",
  "place8059",
  "place8060",
  "place8061",
  "place8062",
  "place8063",
  "place8064",
  "place8065",
  "place8066",
  "place8067",
  "place8068",
  "place8069",
  "place8070",
  "place8071",
  "place8072",
  "place8073",
  "place8074",
  "place8075",
  "place8076",
  "place8077",
  "place8078",
  "place8079",
  "place8080",
  "place8081",
  "place8082",
  "place8083",
  "place8084",
  "place8085",
  "place8086",
  "place8087",
  "place8088",
  "place8089",
  "place8090",
  "place8091",
  "place8092",
  "place8093",
  "place8094",
  "place8095",
  "place8096",
  "place8097",
  "place8098",
  "place8099",
  "place8100",
  "place8101",
  "place8102",
  "place8103",
  "place8104",
  "place8105",
  "place8106",
  "place8107",
  "place8108",
  "place8109",
  "place8110",
  "place8111",
  "place8112",
  "place8113",
  "place8114",
  "place8115",
  "place8116",
  "place8117",
  "place8128",
  "place8129",
  "place8130",
  "place8131",
  "place8132",
  "place8133",
  "place8134",
  "place8135",
  "place8136",
  "place8142",
  "place8365",
  "place8369",
  "place8383",
  "place8387",
  "place8634",
  "place8635",
  "wire10118",
  "wire10138",
  "wire10139",
  "wire8649",
  "wire8653",
  "wire9733",
  "wire9747",
  "wire9934",
  "wire9935",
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
