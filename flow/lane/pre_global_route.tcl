# Global routing capacity of the lane

# At the platform's 0.25 on every layer, global routing left M5 and M6 at 10 to
# 12% use and M2 and M3 at 42%, and detailed routing met 11,000 violations in
# the logic between the SRAMs on its first pass (107 minutes in all). The lower
# layers therefore keep more of their tracks for pin access. Set here, after
# placement, so that the placer's routability model keeps the stock figures.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
