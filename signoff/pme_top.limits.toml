# Dunnage-PME top: the specification's limits
kind = "block"
kit = "asap7"

# twice the top's own estimate of 16,000 cells
cells = 32000

[limits]
# 3% static drop per rail, shared: 0.8% in the lane, 2.2% in the top
ir_drop_pct = 2.2

# outline: the strip of eight lanes at about 7.5:1 (1,100 x 151.7 um at
# RTL freeze), with room for the last RTL fixes
[[goal]]
figure = "die_area_um2"
max = 169000

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# segment ingress
[[timing.port]]
name = "seg_ready"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# match events
[[timing.port]]
name = "evt_ready"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.400]

# host APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# throughput per lane at 1.0 GHz: at least one byte per two cycles on the
# sustained workload, and one byte per cycle without failure hops
[[goal]]
figure = "lane_gbps"
value = "bench_gbps / bench_lanes"
min = 4.0

[[goal]]
figure = "lane_peak_gbps"
value = "bench_peak_gbps / bench_lanes"
min = 7.5

# worst case per lane: one failure hop for every byte consumed, still at
# least one byte per two cycles averaged over a flow
[[goal]]
figure = "lane_worst_bytes_per_cycle"
value = "bench_worst_bytes_per_cycle"
min = 0.5
