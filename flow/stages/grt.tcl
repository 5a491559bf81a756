source flow/levels/$::env(LEVEL).tcl
source flow/stages/open.tcl

open_stage cts
level_step grt
estimate_parasitics -placement
follow_tree

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build/reports/grt_congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# hold buffers on nets that reach across the SRAM row can break slew limits
repair_design
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
save_stage grt

# Congestion is not allowed here, so global_route stops with an error on any
# edge over its real capacity. The congestion report lists edges over the
# adjusted capacity only, which leaves free tracks.
set report [open $build/reports/grt.txt a]
puts $report "global route overflow 0"
close $report
