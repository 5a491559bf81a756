source flow/levels/$::env(LEVEL).tcl
source flow/stages/open.tcl

open_stage route
extract_parasitics -for_timing -ext_model_file $extraction_rules
follow_tree
lassign [split $signal_layers -] bottom_layer top_layer
set fast_corner [lindex $flow_corners end]

# hold buffers on late paths
# Hold repair before routing can leave buffers on a path that the routed
# wires then make late. On each path that misses setup, the hold buffer
# nearest the register comes out when the path's hold slack at the fast
# corner exceeds that buffer's delay there by the hold margin.
set removed {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000] {
    set endpoint [get_property $path endpoint]
    set hold_path [find_timing_paths -path_delay min -to $endpoint -corner $fast_corner]
    if {$hold_path eq ""} {
        continue
    }
    set arrival {}
    foreach point [get_property $hold_path points] {
        dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set buffer ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [get_cells -of_objects $pin]
        if {[string match hold* [get_full_name $inst]] && [get_property $pin direction] eq "output"} {
            set buffer [get_full_name $inst]
        }
    }
    if {$buffer eq "" || $buffer in $removed} {
        continue
    }
    set delay [expr {[dict get $arrival $buffer/Y] - [dict get $arrival $buffer/A]}]
    if {[get_property $hold_path slack] - $delay >= $hold_margin} {
        lappend removed $buffer
    }
}
puts "eco: [llength $removed] hold buffers taken off late paths"

# hold buffers past their need
# Hold repair on estimated and global-route wires leaves some paths with
# more hold slack on the routed wires than their margin. A level that sets
# trim_hold_buffers has each hold buffer taken out, one at a time with the
# timing brought up to date, while the worst hold slack through it, at every
# corner, less its own delay keeps trim_hold_margin.
proc least_arrival {pin} {
    expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

set trimmed {}
if {[info exists trim_hold_buffers] && $trim_hold_buffers} {
    set candidates [lsort [lmap inst [get_cells hold*] {get_full_name $inst}]]
    set before [net_shapes]
    global_route -start_incremental
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
    foreach name $candidates {
        if {$name in $removed} {
            continue
        }
        set output [get_pins $name/Y]
        set slack [get_property $output slack_min]
        if {![string is double -strict $slack]} {
            continue
        }
        set delay [expr {[least_arrival $output] - [least_arrival [get_pins $name/A]]}]
        if {$slack - $delay >= $trim_hold_margin} {
            remove_buffers $name
            lappend trimmed $name
        }
    }
    puts "eco: [llength $trimmed] hold buffers past their need taken out, of [llength $candidates]"
    set removed [concat $removed $trimmed]
    if {![llength $removed]} {
        global_route -end_incremental
    }
} elseif {[llength $removed]} {
    set before [net_shapes]
    global_route -start_incremental
    remove_buffers {*}$removed
}

# with no instance named, remove_buffers would take every buffer out
if {[llength $removed]} {
    detailed_placement
    check_placement
    puts "eco: [unroute_changed $before] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    extract_parasitics -for_timing -ext_model_file $extraction_rules
}

# slew on the routed wires, with the modes' constants released
# Each mode holds its static ports, scan_en among them, at a constant, and
# the timer gives a net that carries a constant no slew. The design repairs
# before routing therefore never see the tree that drives those ports'
# loads, while sign-off's electrical check judges its slew all the same. A
# level that names such ports in eco_released_ports has their constants
# released here and the slew of the routed wires repaired with
# eco_slew_margin percent in hand; the nets that the repair changed are
# routed again, and the constants then return.
if {[info exists eco_released_ports] && [llength $eco_released_ports]} {
    unset_case_analysis [get_ports $eco_released_ports]
    set before [net_shapes]
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin
    detailed_placement
    check_placement
    set changed [unroute_changed $before]
    puts "eco: $changed nets routed again after the slew repair"
    global_route -end_incremental
    if {$changed} {
        detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
        extract_parasitics -for_timing -ext_model_file $extraction_rules
    }
    follow_tree
}

save_stage eco
