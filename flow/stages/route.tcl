source flow/levels/$::env(LEVEL).tcl
source flow/stages/open.tcl

open_stage grt
level_step route
estimate_parasitics -placement
follow_tree

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

extract_parasitics -for_timing -ext_model_file $extraction_rules

# repair on the extracted wires
# A level that sets route_repair and route_setup_margin has its last setup
# and hold misses repaired here. The nets whose pins changed, moved or were
# resized lose their wires and are routed again, so every other wire stays
# as the router left it.
if {[info exists route_repair] && $route_repair} {
    report_stage route_unrepaired
    set before [net_shapes]

    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
    if {![info exists route_setup_options]} {
        set route_setup_options {}
    }
    repair_timing -setup -setup_margin $route_setup_margin {*}$route_setup_options
    detailed_placement
    check_placement

    puts "repair: [unroute_changed $before] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

    extract_parasitics -for_timing -ext_model_file $extraction_rules
}

save_stage route
