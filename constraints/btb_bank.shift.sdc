create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode
# scan_en is held high for the whole shift, which opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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

# test ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]

# scan ports
# Each chain ends in a lockup latch that launches at the falling edge, so
# the chain ports take the budgets that the specification derives from it.
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -max 7000 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]

# least delays of the top
# The functional ports keep the minimums of mode func. The paths are the
# same in both modes, and the flat run gives the same least delays in
# shift, while hold repair sees only mode func.
set_input_delay {*}$outside -min 20 [get_ports {lk0_* lk1_*}]
set_input_delay {*}$outside -min 10 [get_ports {trn_valid trn_op* trn_pc* trn_type* trn_region* trn_target_lo*}]
set_input_delay {*}$outside -min 15 [get_ports {ctl_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -min 20 [get_ports {rsp0_* rsp1_*}]
set_output_delay {*}$outside -min 25 [get_ports {trn_done sts_sweep}]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
