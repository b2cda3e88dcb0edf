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
start = "build/top/results/asap7/pme_top/trunk/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = """The ECO removes the east event stage (u_event_east, 91 flops) and its reset copy (u_evt_port_reset), together with the logic, repeaters, hold buffers and port buffers that then drive nothing (make eco-removed lists them from the base database). The clock buffers that fed only those flops are left without sinks, and three more lose some of theirs. The new port stage's 45 flops join the leaves that clock the root's output register at the south centre. The 46 event pins move from the east edge to the centre of the south edge."""
except = [
  # event pins, moved to the south centre
  "evt_*",

  # east stage and its reset copy
  "u_event_east.*", "u_evt_port_reset/*",

  # clock buffers left without sinks
  "clkbuf_leaf_65_clk", "clock_delay_16180_0", "clock_delay_4234_1", "clock_delay_4233_2", "clkload16",
  "clkbuf_leaf_66_clk", "clock_delay_16176_0", "clock_delay_4225_1", "clock_delay_7623_2",
  "clkbuf_leaf_67_clk", "clock_delay_17453_0", "clock_delay_4229_1", "clock_delay_4228_2", "clock_delay_4235_0",

  # clock buffers that lose some sinks
  "clock_delay_15845_0", "clock_delay_12850_0", "wire9063",

  # leaves that take the new stage's flops
  "clock_delay_9252_0", "clock_delay_18219_0", "clock_delay_18213_0",
  "clock_delay_18225_0", "clock_delay_18231_0", "clock_delay_18237_0",

  # logic, repeaters, hold and port buffers left without a load
  "_13484_", "_13658_", "_13659_", "_13660_", "_13661_", "_13662_", "_13663_", "_13664_",
  "_13665_", "_13666_", "_13667_", "_13668_", "_13669_", "_13670_", "_13671_", "_13672_",
  "_13673_", "_13674_", "_13675_", "_13676_", "_13677_", "_13678_", "_13679_", "_13680_",
  "_13681_", "_13682_", "_13683_", "_13684_", "_13685_", "_13686_", "_13687_", "_13688_",
  "_13689_", "_13690_", "_13691_", "_13692_", "_13693_", "_13694_", "_13695_", "_13696_",
  "_13697_", "_13698_", "_13699_", "_13700_", "_17631_", "_17635_", "_17636_", "_17637_",
  "_17638_", "_17639_", "_17640_", "_17641_", "_17642_", "_17643_", "_17644_", "_17645_",
  "_17646_", "_17647_", "_17648_", "_17649_", "_17651_", "_17652_", "_17653_", "_17654_",
  "_17655_", "_17656_", "_17657_", "_17658_", "_17659_", "_17660_", "_17661_", "_17662_",
  "_17663_", "_17664_", "_17665_", "_17667_", "_17668_", "_17669_", "_17670_", "_17671_",
  "_17672_", "_17673_", "_17674_", "_17675_", "_17676_", "_17677_", "_17678_", "_17679_",
  "_17680_", "_17681_", "_17683_", "_17684_", "_17685_", "_17686_", "_17687_", "_17688_",
  "_17689_", "_17690_", "_17691_", "_17692_", "_17693_", "_17694_", "_17695_", "_17696_",
  "_17697_", "_17699_", "_17700_", "_17701_", "_17702_", "_17703_", "_17704_", "_17705_",
  "_17706_", "_17707_", "_17708_", "_17709_", "_17710_", "_17711_", "_17712_", "_17713_",
  "_17715_", "_17716_", "_17717_", "_17718_", "_17719_", "_17720_", "_17721_", "_17722_",
  "_17723_", "_17724_", "_17725_", "_17726_", "_17727_", "_17728_", "_17729_", "_17731_",
  "_17732_", "_17733_", "_17734_", "_17735_", "_17736_", "_17737_", "_17738_", "_17739_",
  "_17740_", "_17741_", "_17742_", "_17743_", "_17744_", "_17745_", "_17747_", "_17748_",
  "_17749_", "_17750_", "_17751_", "_17752_", "_17753_", "_17754_", "_17755_", "_17756_",
  "_17757_", "_17758_", "_17759_", "_17760_", "_17761_", "_17762_", "_17763_", "_17764_",
  "_17765_", "_17766_", "_17767_", "_17768_", "_17769_", "_17770_", "_17774_", "_17777_",
  "_17778_", "_17779_", "_17780_", "_17781_", "_17782_", "_17783_", "_17784_", "_17785_",
  "_17786_", "_17787_", "_17788_", "_17790_", "_17791_", "_17792_", "_17793_", "_17794_",
  "_17795_", "_17796_", "_17797_", "_17798_", "_17800_", "_17801_", "_17802_", "_17803_",
  "_17804_", "_17805_", "_17806_", "_17807_", "_17808_", "_17811_", "_17812_", "_17813_",
  "_17814_", "_17815_", "_17816_", "_17817_", "_17818_", "_17819_", "_17820_", "_17821_",
  "_17822_", "_17824_", "_17825_", "_17826_", "_17827_", "_17828_", "_17829_", "_17830_",
  "_17831_", "_17832_", "_17834_", "_17835_", "_17836_", "_17837_", "_17838_", "_17839_",
  "_17840_", "_17841_", "_17842_", "_17845_", "_17846_", "_17847_", "_17848_", "_17849_",
  "_17850_", "_17851_", "_17852_", "_17853_", "_17854_", "_17855_", "_17856_", "_17858_",
  "_17859_", "_17860_", "_17861_", "_17862_", "_17863_", "_17864_", "_17865_", "_17866_",
  "_17868_", "_17869_", "_17870_", "_17871_", "_17872_", "_17873_", "_17874_", "_17875_",
  "_17876_", "_17879_", "_17880_", "_17881_", "_17882_", "_17883_", "_17884_", "_17885_",
  "_17886_", "_17887_", "_17888_", "_17889_", "_17890_", "_17892_", "_17893_", "_17894_",
  "_17895_", "_17896_", "_17897_", "_17898_", "_17899_", "_17900_", "_17901_", "_17902_",
  "_17903_", "_17904_", "_17905_", "_17906_", "_17907_", "_17908_", "_17909_", "_17910_",
  "_17911_", "_17912_", "_17913_", "_17914_", "_17915_", "_17916_", "_17917_", "_17918_",
  "_23964_", "_23965_", "_23966_", "_23967_", "_23968_", "_23969_", "_23970_", "_23971_",
  "_23972_", "_23973_", "_23974_", "_23975_", "_23976_", "_23977_", "_24195_",
  "place7014", "place7015", "place7028", "place7240", "place7241", "place7242", "place7243", "place7244",
  "place7245", "place7246", "place7247", "place7248", "place7249", "place7853", "place8157", "place8158",
  "place8159", "place8160", "place8161", "place8162", "place8163", "place8164", "place8165", "place8166",
  "place8167", "place8168", "place8169", "place8170", "place8171", "place8172", "place8173", "place8174",
  "place8175", "place8176", "place8177", "place8178", "place8179", "place8180", "place8181", "place8182",
  "place8183", "place8184", "place8185", "place8186", "place8187", "place8188", "place8189", "place8190",
  "place8191", "place8192", "place8193", "place8194", "place8195", "place8196", "place8197", "place8198",
  "place8199", "place8200", "place8201", "place8202", "place8203", "place8204", "place8205", "place8206",
  "place8207", "place8208", "place8209", "place8210", "place8211", "place8212", "place8213", "place8214",
  "place8215", "place8216", "place8217", "place8218", "place8219", "place8220", "place8221", "place8222",
  "place8223", "place8224", "place8225", "place8226", "place8227", "place8228", "place8229", "place8230",
  "place8231", "place8232", "place8233", "place8234", "place8235", "place8236", "place8237", "place8238",
  "place8239", "place8240", "place8241", "place8242", "place8243", "place8244", "place8245", "place8246",
  "place8247", "place8248", "place8249", "place8250", "place8251", "place8252", "place8253", "place8254",
  "place8255", "place8256", "place8257", "place8258", "place8259", "place8260", "place8261", "place8262",
  "place8263", "place8264", "place8265", "place8266", "place8267", "place8268", "place8269", "place8270",
  "place8271", "place8272", "place8273", "place8274", "place8275", "place8276", "place8277", "place8278",
  "place8279", "place8280", "place8281", "place8282", "place8283", "place8284", "place8285", "place8286",
  "place8287", "place8288", "place8289", "place8290", "place8291", "place8292", "place8293", "place8294",
  "place8295", "place8296", "place8297", "place8298", "place8299", "place8300", "place8301", "place8302",
  "place8303", "place8304", "place8305", "place8306", "place8307", "place8308", "place8309", "place8310",
  "place8311", "place8312", "place8313", "place8314", "place8315", "place8316", "place8317", "place8318",
  "place8319", "place8320", "place8321", "place8322", "place8323", "place8324", "place8325", "place8326",
  "place8327", "place8328", "place8329", "place8330", "place8331", "place8332", "place8333", "place8334",
  "place8335", "place8336", "place8350", "place8841", "place8842", "place8843",
  "wire8889", "wire8890", "wire8891", "wire8892", "wire8893", "wire8894", "wire8895", "wire8896",
  "wire8897", "wire8910", "wire8911", "wire8912", "wire8913", "wire8914", "wire8915", "wire8916",
  "wire8917", "wire8918", "wire8919", "wire8920", "wire8921", "wire8922", "wire8923", "wire8982",
  "wire8984", "wire8985", "wire8986", "wire8987", "wire8988", "wire8989", "wire8990", "wire8991",
  "wire8992", "wire8993", "wire9039", "wire9040", "wire12763", "wire12816", "wire12817", "wire12818",
  "wire12819", "wire12820", "wire12899", "wire12900", "wire12902", "wire12903",
  "hold9664", "hold10238", "hold10239", "hold10240", "hold10473", "hold11351", "hold11357", "hold11411",
  "hold11904", "hold11905", "hold12518", "hold12756", "hold13601", "hold13602", "hold13930", "hold14006",
  "output309", "output310", "output311", "output312", "output313", "output314", "output315", "output316",
  "output317", "output318", "output319", "output320", "output321", "output322", "output323", "output324",
  "output325", "output326", "output327", "output328", "output329", "output330", "output331", "output332",
  "output333", "output334", "output335", "output336", "output337", "output338", "output339", "output340",
  "output341", "output342", "output343", "output344", "output345", "output346", "output347", "output348",
  "output349", "output350", "output351", "output352", "output353",
  "input89",
  "load_slew8983",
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
