kind = "block"
kit = "asap7"
cells = 76000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[goal]]
figure = "die_area_um2"
max = 17804
