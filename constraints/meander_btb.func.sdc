# clocks
# The core period in ps is the constraints' one parameter: 851 for the
# mission's grade and 800 for the 1.25 GHz grade.
set core_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ahb_clk -period 1250 [get_ports ahb_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan held off
# scan_en is 0 in this mode and 1 in mode shift
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival ahb_clk]

# window and front end, west edge
set_output_delay {*}$core -max 340 [get_ports win_*]
set_output_delay {*}$core -min 0 [get_ports win_*]
set_input_delay {*}$core -max 425 [get_ports {fe_* rst_n}]
set_input_delay {*}$core -min 0 [get_ports {fe_* rst_n}]

# training, east edge
set_input_delay {*}$core -max 465 [get_ports {trn_valid trn_data*}]
set_input_delay {*}$core -min 0 [get_ports {trn_valid trn_data*}]
set_output_delay {*}$core -max 465 [get_ports trn_ready]
set_output_delay {*}$core -min 0 [get_ports trn_ready]

# ahb slave, east edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_rst_n}]
set_input_delay {*}$fabric -max 625 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 625 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# scan ports, east edge
# They carry no data in this mode, and mode shift gives them their budget.
# A token budget keeps them constrained here, chains 0 to 15 on clk and
# chain 16 on ahb_clk: 100 ps at the inputs, and 10 ps at the outputs,
# because each core chain leaves its last bank through a lockup latch that
# opens on the falling edge.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 10 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 100 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max 100 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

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

# scan links into the banks
# In this mode scan_en is 0, and every bank's scan_en pin is driven from it.
# Inside a bank each scan_in pin reaches only the scan input of the first
# flip-flop of its chain, whose multiplexer then takes D, so no transition on
# a bank's scan_in can reach a register of the bank and the setup checks into
# these pins are false here. The bank's view knows nothing of scan_en and so
# cannot show it. Mode shift times these links at the shift clock, and their
# hold checks stay in both modes. The links to the scan outputs keep all
# their checks. The bank's equivalence check, which holds scan_en at 0,
# proves that no register or output of the bank depends on scan_in.
set_false_path -setup -to [get_pins u_bank*/scan_in*]

# clock domain crossing
# Requests, acknowledges and the core reset cross between clk and ahb_clk
# through two-stage synchronizers, and the address, direction and data of an
# access are held stable from before the request rises until after the
# acknowledge is seen. Each path into a synchronizer and each held bus is
# bounded to one core cycle, the specification's limit on a crossing, and has
# no hold check because the receiving register samples it only after the
# synchronizer has settled.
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
