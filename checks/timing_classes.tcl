if {$env(LEVEL) eq "flat"} {
    source [file join [file dirname [info script]] flat_session.tcl]
    set session flat
} else {
    source [file join [file dirname [info script]] level_session.tcl]
    set session $level
    set banks {}
}

# setup is read at the slow corner and hold at the fast one
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set count 10
set period [get_property [get_clocks clk] period]

# The top's own session and the flat one must find the enables of all four
# bank clock gates in the crossbar, and the bank's session none.
set gate_enables {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" u_xbar.gate*] {
    if {[regexp {^u_xbar\.gate\[[0-9]+\]\.u_gate\.} [get_full_name $cell]]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin name] eq "ENA"} {
                dict set gate_enables [get_full_name $pin] $pin
            }
        }
    }
}
set gates_wanted [expr {$session eq "btb_bank" ? 0 : 4}]
if {[dict size $gate_enables] != $gates_wanted} {
    item classes/gates 0 "[dict size $gate_enables] bank clock gate enables in u_xbar, $gates_wanted expected"
    stop
}

proc pin_name {object} {
    return [get_full_name $object]
}

# a port's name has no divider, and its cell is left empty
proc ref_of {object} {
    if {[string first / [get_full_name $object]] < 0} {
        return ""
    }
    return [get_property [get_property $object instance] ref_name]
}

proc owner_of {name} {
    foreach bank $::banks {
        if {[string match $bank/* $name]} {
            return $bank
        }
    }
    return top
}

# the first class that fits, in the order of the table
proc class_of {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from [pin_name $start]
    set to [pin_name $end]
    set from_ref [ref_of $start]
    set to_ref [ref_of $end]
    set from_port [expr {$from_ref eq ""}]
    set to_port [expr {$to_ref eq ""}]
    set from_owner [owner_of $from]
    set to_owner [owner_of $to]

    if {[dict exists $::gate_enables $to]} {
        return gate
    }
    if {[string match */SI $to] || [string match *scan_lockup_* $from] || [string match *scan_lockup_* $to]
        || ($from_port && [string match scan_in* $from]) || ($to_port && [string match scan_out* $to])} {
        return scan
    }
    if {[string match fakeram* $from_ref] || [string match fakeram* $to_ref]} {
        return sram
    }
    if {$::session eq "flat"} {
        if {$from_owner eq "top" && $to_owner ne "top"} {
            return request
        }
        if {$from_owner ne "top" && $to_owner eq "top"} {
            return response
        }
    } elseif {$::session eq "btb_bank"} {
        if {$from_port} {
            return request
        }
        if {$to_port} {
            return response
        }
    } else {
        if {$to_ref eq "btb_bank"} {
            return request
        }
        if {$from_ref eq "btb_bank"} {
            return response
        }
    }
    if {$from_port || $to_port} {
        return ports
    }
    if {[string match *u_l1.* $from] || [string match *u_l1.* $to]} {
        return first_level
    }
    if {$from_owner eq "top" && [regexp {^u_(issue|check)\.} $from] && [regexp {^u_issue\.} $to]} {
        return loop
    }
    return other
}

set classes {gate loop request response first_level sram ports scan other}

# The worst paths of the whole session, and those of each class by a query
# of its own, since a class can lie below the worst few thousand ends.
set queries [list [list -group_path_count 5000]]
set sram_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    lappend sram_pins {*}[get_pins -of_objects $cell]
}
if {[dict size $gate_enables]} {
    lappend queries [list -to [dict values $gate_enables]]
}
if {[llength $sram_pins]} {
    lappend queries [list -to $sram_pins] [list -from $sram_pins]
}
set ports [all_inputs -no_clocks]
if {[llength $ports]} {
    lappend queries [list -from $ports]
}
lappend queries [list -to [all_outputs]]
set boundary {}
foreach bank $banks {
    foreach pin [get_pins $bank/*] {
        if {![llength [get_property $pin clocks]]} {
            lappend boundary $pin
        }
    }
}
if {[llength $boundary]} {
    lappend queries [list -through $boundary]
}
set blocks [get_cells -quiet -filter "ref_name == btb_bank" *]
if {[llength $blocks]} {
    lappend queries [list -to [get_pins -of_objects $blocks]] [list -from [get_pins -of_objects $blocks]]
}
set first_level [get_cells -quiet -hierarchical *u_l1.*]
if {[llength $first_level]} {
    lappend queries [list -from $first_level] [list -to $first_level]
}
# scan inputs of the loop registers would crowd out their data inputs
set loop_from [get_cells -quiet {u_issue.* u_check.*}]
set loop_to [get_pins -quiet u_issue.*/D]
if {[llength $loop_from] && [llength $loop_to]} {
    lappend queries [list -from $loop_from -to $loop_to]
}
set scan_ends [get_pins -quiet -hierarchical */SI]
if {[llength $scan_ends]} {
    lappend queries [list -to $scan_ends]
}

set worst {}
foreach query $queries {
    foreach path [find_timing_paths -path_delay $side -sort_by_slack -endpoint_path_count 1 -group_path_count 1000 {*}$query] {
        set end [pin_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {[dict exists $worst $end] && [lindex [dict get $worst $end] 0] <= $slack} {
            continue
        }
        dict set worst $end [list $slack [pin_name [get_property $path startpoint]] [class_of $path]]
    }
}

set file [open $prefix.classes.tsv w]
puts $file [join {session period_ps check corner class slack_ps startpoint endpoint} \t]
set found {}
set rows_of {}
foreach class $classes {
    set rows {}
    dict for {end record} $worst {
        lassign $record slack start kind
        if {$kind eq $class} {
            lappend rows [list $slack $start $end]
        }
    }
    set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
    foreach row $rows {
        lassign $row slack start end
        puts $file [join [list $session [format %g $period] $check $corner $class [format %.1f $slack] $start $end] \t]
    }
    lappend found "$class [llength $rows]"
    dict set rows_of $class [llength $rows]
}
close $file
if {$gates_wanted && [dict get $rows_of gate] == 0} {
    item classes/gates 0 "no timed path ends at the $gates_wanted bank clock gate enables"
}
item classes/$check 1 "[join $found {, }]; $prefix.classes.tsv"
stop
