source flow/levels/$::env(LEVEL).tcl
source flow/stages/open.tcl

# Worst setup slack at SS by path class on one stage's database, with the
# share of each threshold voltage among the cells. Placement is timed on
# estimated wires, later stages as the stage itself times them.
set stage $::env(STAGE)
set flow_corners SS
open_stage $stage
if {$stage in {place}} {
    estimate_parasitics -placement
} elseif {$stage in {cts grt}} {
    estimate_parasitics -placement
    follow_tree
    estimate_parasitics -global_routing
} else {
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    follow_tree
}

# the first class that fits, in this order
proc class_of {start end} {
    set from [get_full_name $start]
    set to [get_full_name $end]
    set from_port [expr {[string first / $from] < 0}]
    set to_port [expr {[string first / $to] < 0}]
    set from_ref [expr {$from_port ? "" : [get_property [get_property $start instance] ref_name]}]
    set to_ref [expr {$to_port ? "" : [get_property [get_property $end instance] ref_name]}]

    if {[string match */SI $to] || [string match *scan_lockup_* $from] || [string match *scan_lockup_* $to]
        || ($from_port && [string match scan_* $from]) || ($to_port && [string match scan_* $to])
        || [string match */scan_out* $from]} {
        return scan
    }
    if {[string match u_xbar.gate*/ENA $to] || [string match u_xbar.u_hold_gate*/ENA $to]
        || [string match u_xbar.ready_gate*/D $to]} {
        return gate_enable
    }
    if {[string match fakeram* $from_ref] || [string match fakeram* $to_ref]} {
        return sram
    }
    if {$::env(LEVEL) eq "btb_bank"} {
        if {$from_port} {
            return request
        }
        if {$to_port} {
            return response
        }
        if {[string match u_l1.* $from] || [string match u_l1.* $to]} {
            return first_level
        }
    } else {
        if {$to_ref eq "btb_bank"} {
            return request
        }
        if {$from_ref eq "btb_bank"} {
            return response
        }
        if {$from_port || $to_port} {
            return ports
        }
        if {[regexp {^u_(issue|check)\.} $from] && [regexp {^u_issue\.} $to]} {
            return loop
        }
    }
    return other
}

set worst [dict create]
foreach path [find_timing_paths -path_delay max -sort_by_slack -endpoint_path_count 1 -group_path_count 20000] {
    set class [class_of [get_property $path startpoint] [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $class] || [lindex [dict get $worst $class] 0] > $slack} {
        dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}

set file [open $build/reports/classes_$stage.tsv w]
puts $file [join {level stage class slack_ps startpoint endpoint} \t]
foreach class {gate_enable loop request response first_level sram ports scan other} {
    if {[dict exists $worst $class]} {
        lassign [dict get $worst $class] slack start end
        puts $file [join [list $::env(LEVEL) $stage $class [format %.1f $slack] $start $end] \t]
    }
}

# threshold voltage shares of the standard cells, fill and taps apart
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [get_cells *] {
    set ref [get_property $inst ref_name]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $ref]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> flavor]} {
        dict incr counts $flavor
        incr total
    }
}
foreach flavor {R L SL} name {RVT LVT SLVT} {
    puts $file [join [list $::env(LEVEL) $stage vt_$name [format %.1f [expr {100.0 * [dict get $counts $flavor] / $total}]] \
        "[dict get $counts $flavor] of $total cells" {}] \t]
}
close $file
puts [exec cat $build/reports/classes_$stage.tsv]
