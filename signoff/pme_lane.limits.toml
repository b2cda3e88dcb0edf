# Dunnage-PME lane partition: the specification's limits
kind = "block"
kit = "asap7"

# twice the lane estimate of 24,000 cells
cells = 48000

[limits]
# 3% static drop per rail, shared: 0.8% in the lane, 2.2% in the top
ir_drop_pct = 0.8

# outline at the specification's 52% starting utilization and 1:1.1
# (112.4 x 123.4 um at RTL freeze), with room for the last RTL fixes
[[goal]]
figure = "die_area_um2"
max = 14100

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# The specification assumes 4 mW for each 256x128 SRAM and 1.5 mW for each
# other SRAM. A macro_mw entry is added to each instance's Liberty power and
# must be above zero. The kit's views give about 2.8 mW for a 256x128 SRAM
# clocked every cycle, so 1.2 mW brings it to 4 mW. A register file's views
# already give about 5.5 mW for its two clocks, more than assumed, so the
# register files have no entry and keep their Liberty power alone.
macro_mw.fakeram_256x128 = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
