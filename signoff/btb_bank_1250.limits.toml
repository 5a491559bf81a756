kind = "block"
kit = "asap7"
# the 1.25 GHz grade: the same layout as btb_bank, judged at 800 ps
# twice the planned size of 22,000 cells that the first synthesis set
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
# 3 mW at 1.175 GHz, scaled to the full access rate at 1.25 GHz
macro_mw.fakeram7_128x64 = 3.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# the partition outline fixed at RTL freeze: 144.504 x 100.44 um
[[goal]]
figure = "die_area_um2"
min = 14500
max = 14530
