# Bushbuck-TCE slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 148000                     # twice the 74,000-instance estimate at eight lanes

[limits]
ir_drop_pct = 0.5                  # the slice's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_merge_ids_per_lane_cycle"
min = 3.6

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 266.382 x 169.560 um, 62% at floorplan
min = 45167
max = 45168
