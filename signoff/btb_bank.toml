include = "signoff/btb_bank.limits.toml"
design = "designs/btb_bank.json"

[files]
synth = "build/btb_bank/synth.v"
def = "build/btb_bank/final.def"
gds = "build/btb_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/btb_bank.func.sdc"]
vars = { CLK_PERIOD_PS = "851" }

[[mode]]
name = "shift"
sdc = ["constraints/btb_bank.shift.sdc"]
vars = { CLK_PERIOD_PS = "851" }

# partition budget: the bank keeps 255 ps of each port path, and the top's
# side is the rest of the cycle, 596 ps at 851 ps.
# The minimum of each group is the least delay of the top in flat timing at
# FF less a margin, as the specification's bank port budget derives it.
[[timing.port]]
name = ["lk0_*", "lk1_*"]
modes = ["func"]
input_ns = [0.020, 0.596]

[[timing.port]]
name = ["trn_valid", "trn_op*", "trn_pc*", "trn_type*", "trn_region*", "trn_target_lo*"]
modes = ["func"]
input_ns = [0.010, 0.596]

[[timing.port]]
name = ["ctl_*", "rst_n"]
modes = ["func"]
input_ns = [0.015, 0.596]

[[timing.port]]
name = ["rsp0_*", "rsp1_*"]
modes = ["func"]
output_ns = [0.020, 0.596]

[[timing.port]]
name = ["trn_done", "sts_sweep"]
modes = ["func"]
output_ns = [0.025, 0.596]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.596]
output_ns = [0.0, 0.596]

# shift keeps the functional ports' minimums
[[timing.port]]
name = ["lk0_*", "lk1_*"]
modes = ["shift"]
input_ns = [0.020, 3.0]

[[timing.port]]
name = ["trn_valid", "trn_op*", "trn_pc*", "trn_type*", "trn_region*", "trn_target_lo*"]
modes = ["shift"]
input_ns = [0.010, 3.0]

[[timing.port]]
name = ["ctl_*", "rst_n"]
modes = ["shift"]
input_ns = [0.015, 3.0]

[[timing.port]]
name = ["rsp0_*", "rsp1_*"]
modes = ["shift"]
output_ns = [0.020, 3.0]

[[timing.port]]
name = ["trn_done", "sts_sweep"]
modes = ["shift"]
output_ns = [0.025, 3.0]

# the chain ports' budgets follow from the lockup latches
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# the bench holds the whole top, whose region table is this macro
[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained by placement after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch that opens on the falling edge, so the next chain in another clock branch samples it safely"

# The bank returns whole lines and the top applies the entry offset; the
# bank bits of the branch address select the bank itself. Both stay in the
# partition's fixed port list.
[[allow]]
what = "unread_input"
names = ["lk0_offset", "lk1_offset", "trn_pc[5]", "trn_pc[6]"]
reason = "the entry offset is applied by the top, and the bank bits of trn_pc select the bank before the request arrives"

# views committed for chip integration, refreshed by make views
[[rebuilt]]
committed = "views/btb_bank/*.lef"
built = "build/handoff/btb_bank/*.lef"

[[rebuilt]]
committed = "views/btb_bank/*.lib"
built = "build/handoff/btb_bank/*.lib"

[[rebuilt]]
committed = "views/btb_bank/*.pins.csv"
built = "build/handoff/btb_bank/*.pins.csv"

[[rebuilt]]
committed = "views/btb_bank/*.spares.csv"
built = "build/handoff/btb_bank/*.spares.csv"
