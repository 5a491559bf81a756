# The core period in ps is the constraints' one parameter: 851 for the
# mission's grade and 800 for the 1.25 GHz grade.
set core_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# scan_en stays low in operation. Scan-in paths keep their own checks, so the
# chains are still held to setup and hold here.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM view is typical only, so it gets twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# partition budget
# The bank keeps 255 ps of each port path at both periods, counted from the
# mean clock arrival at the registers, and the top takes the rest: 596 ps
# at 851 ps and 545 ps at 800 ps. The shares are the measured ones of each
# side, not a fixed fraction of the cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set bank_share 255
set top_share [expr {$core_period - $bank_share}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $top_share $inputs
set_output_delay {*}$outside -max $top_share [all_outputs]

# The scan inputs are static in this mode, since the test controller holds
# them while scan_en is 0. The 1.25 GHz grade's limits give them a token
# budget of 100 ps, but the mission's grade keeps them in the top's share,
# so they stay there at both periods and one layout meets both grades.

# least delays of the top
# Each group's minimum is the least delay that the top gave it in flat
# timing at FF, over all four copies, less the larger of 20% and 10 ps, so
# that hold repair puts no buffers on paths that the top already delays.
set lookups [get_ports {lk0_* lk1_*}]
set training [get_ports {trn_valid trn_op* trn_pc* trn_type* trn_region* trn_target_lo*}]
set control [get_ports {ctl_*}]
set reset [get_ports rst_n]
set_input_delay {*}$outside -min 20 $lookups
set_input_delay {*}$outside -min 10 $training
set_input_delay {*}$outside -min 15 $control
set_input_delay {*}$outside -min 15 $reset
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -min 20 [get_ports {rsp0_* rsp1_*}]
set_output_delay {*}$outside -min 25 [get_ports {trn_done sts_sweep}]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan outputs
# Each chain leaves through a lockup latch that opens on the falling edge.
# The outputs carry data only in shift mode, which times them.
set_false_path -to [get_ports scan_out*]
