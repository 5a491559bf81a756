kind = "block"
kit = "asap7"
# the 1.25 GHz grade: the same layout as meander_btb, judged at 800 ps
# twice the planned size of 15,500 cells that the first synthesis set
cells = 31000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
# 3 mW at 1.175 GHz, scaled to the full access rate at 1.25 GHz
macro_mw.fakeram7_256x34 = 3.2

[timing]
max_delay_ns = 0.800

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ahb_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["fe_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["win_*"]
modes = ["func"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["trn_*"]
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = ["ahb_h*", "ahb_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_lookups_per_cycle"
min = 2.0

# the outline fixed at RTL freeze: 300.996 x 251.1 um
[[goal]]
figure = "die_area_um2"
min = 75500
max = 75600

# fixed round trips, the same for every bank
[[goal]]
figure = "bench_l1_round_trip_bank0"
min = 4
max = 4

[[goal]]
figure = "bench_l1_round_trip_bank1"
min = 4
max = 4

[[goal]]
figure = "bench_l1_round_trip_bank2"
min = 4
max = 4

[[goal]]
figure = "bench_l1_round_trip_bank3"
min = 4
max = 4

[[goal]]
figure = "bench_l2_round_trip_bank0"
min = 5
max = 5

[[goal]]
figure = "bench_l2_round_trip_bank1"
min = 5
max = 5

[[goal]]
figure = "bench_l2_round_trip_bank2"
min = 5
max = 5

[[goal]]
figure = "bench_l2_round_trip_bank3"
min = 5
max = 5
