# Dunnage-PME lane partition: the specification's limits
kind = "block"
kit = "asap7"

# twice the lane estimate of 24,000 cells
cells = 48000

[limits]
# 3% static drop per rail, shared: 0.8% in the lane, 2.2% in the top
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# assumed SRAM power
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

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
