# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ahb_clk -period 10000 [get_ports ahb_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# scan_en is held high for the whole shift, which opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The region SRAM has a typical view only, so its delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean clock arrival at the registers
# Chain 16 and the ahb slave are on ahb_clk, every other port on clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival ahb_clk]

set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_rst_n scan_in[16]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[16]}]
set core_inputs [delete_from_list [all_inputs -no_clocks] [concat $fabric_inputs [get_ports scan_en]]]
set core_outputs [delete_from_list [all_outputs] $fabric_outputs]

set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# bank output minimums
# The bank's constraints assume that the top adds at least 20 ps behind the
# responses and 25 ps behind trn_done and sts_sweep, past the mean clock
# arrival at the bank's registers. With the budgets' own rule (the least
# share less the larger of 20% and 10 ps, rounded down to 5 ps) the top must
# give at least 30 and 35 ps. A minimum delay through a bank output counts
# the hold slack, which is the top's share plus the bank's share less the
# 8 ps of hold uncertainty. The bank's view puts its share, its
# clock-to-output past the mean clock arrival of 146.1 ps at FF, at 59.1 ps
# at most for the responses, 57.5 ps for trn_done and 53.9 ps for
# sts_sweep, so each group's minimum is its need less 8 ps plus that share,
# rounded up.
set_min_delay 82 -through [get_pins {u_bank*/rsp0_* u_bank*/rsp1_*}]
set_min_delay 85 -through [get_pins u_bank*/trn_done]
set_min_delay 81 -through [get_pins u_bank*/sts_sweep]

# clock domain crossing
# The two clocks stay asynchronous while shifting, and no chain crosses
# between them. The functional crossings keep the bounds of mode func: one
# core cycle into each synchronizer and for each held bus, the
# specification's limit on a crossing, with no hold check because the
# receiving register samples only after the synchronizer has settled.
# The core period in ps is the constraints' one parameter, as in mode func.
set core_period $::env(CLK_PERIOD_PS)
set crossing_bound $core_period

# into the core synchronizer of the request
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_pins {u_csr.u_req_sync.first*/D}]
set_false_path -hold -from [get_clocks ahb_clk] -to [get_pins {u_csr.u_req_sync.first*/D}]

# into the ahb synchronizers of the acknowledge and the core reset
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] \
    -to [get_pins {u_ahb.u_ack_sync.first*/D u_ahb.u_core_reset_sync.first*/D}]
set_false_path -hold -from [get_clocks clk] \
    -to [get_pins {u_ahb.u_ack_sync.first*/D u_ahb.u_core_reset_sync.first*/D}]

# address, direction and write data held by the ahb side
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells {u_ahb.req_addr* u_ahb.req_write* u_ahb.req_wdata*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_ahb.req_addr* u_ahb.req_write* u_ahb.req_wdata*}] -to [get_clocks clk]

# read data held by the core side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_csr.ack_rdata*}] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_cells {u_csr.ack_rdata*}] -to [get_clocks ahb_clk]
