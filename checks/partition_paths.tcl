source [file join [file dirname [info script]] flat_session.tcl]

# setup is read at the slow corner and hold at the fast one
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]

# bank port groups, as the specification's bank port budget names them
set groups {
    lookups      in  {lk0_* lk1_*}
    training     in  {trn_valid trn_op* trn_pc* trn_type* trn_region* trn_target_lo*}
    control      in  {ctl_*}
    reset        in  {rst_n}
    responses    out {rsp0_* rsp1_*}
    training_done out {trn_done}
    status       out {sts_sweep}
}

# clock arrival, midway between early and late as sign-off counts it
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# The bank's budgets count from the mean clock arrival at its registers, so
# each copy's reference is the mean over its own registers of clk.
set sums {}
foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
        continue
    }
    set name [get_full_name $pin]
    foreach bank $banks {
        if {[string match $bank/* $name]} {
            dict lappend sums $bank [arrival $pin]
        }
    }
}
set reference {}
foreach bank $banks {
    if {![dict exists $sums $bank]} {
        item references/$run 0 "no registers of clk in $bank"
        stop
    }
    set times [dict get $sums $bank]
    dict set reference $bank [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

set period [get_property [get_clocks clk] period]
set uncertainty [dict get {max 25.0 min 8.0} $side]

# The boundary is taken at the bank's own cells next to its pin: the loads
# inside for an input, the driver inside for an output. The wire between the
# levels is then on the top's side, as in the budget. Pin figures serve here
# because the session holds only about a thousand paths with their points.
proc inside_pins {bank port direction} {
    set net [get_nets -quiet $bank/$port]
    if {$net eq ""} {
        error "no net $bank/$port inside the bank"
    }
    set wanted [dict get {in input out output} $direction]
    set pins {}
    foreach pin [get_pins -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $wanted
            && [string match $bank/* [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc pick {values side} {
    if {$side eq "max"} {
        return [tcl::mathfunc::max {*}$values]
    }
    return [tcl::mathfunc::min {*}$values]
}

set file [open $prefix.ports.tsv w]
puts $file [join {bank group direction check pin slack_ps boundary_ps reference_ps top_ps bank_ps} \t]
foreach bank $banks {
    foreach {group direction patterns} $groups {
        evaluate $check/$bank/$group {
            set ports {}
            foreach pattern $patterns {
                foreach pin [get_pins $bank/$pattern] {
                    lappend ports [get_property $pin name]
                }
            }
            if {![llength $ports]} {
                error "no pins $patterns on $bank"
            }
            set rows 0
            set unused 0
            set worst ""
            foreach port $ports {
                set pins [inside_pins $bank $port $direction]
                set times {}
                set slacks {}
                foreach pin $pins {
                    set time [get_property $pin arrival_$side]
                    set slack [get_property $pin slack_$side]
                    # a pin that reaches no timed end has an infinite slack
                    if {[string is double -strict $time] && [string is double -strict $slack] && abs($slack) < 1e20} {
                        lappend times $time
                        lappend slacks $slack
                    }
                }
                if {![llength $times]} {
                    incr unused
                    continue
                }
                set at [pick $times $side]
                set slack [tcl::mathfunc::min {*}$slacks]
                set offset [expr {$at - [dict get $reference $bank]}]
                # the launching side's part is the delay that the budget
                # names, and the other side gets the rest of the path
                if {$side eq "max"} {
                    set rest [expr {$period - $uncertainty - $slack - $offset}]
                } else {
                    set rest [expr {$slack + $uncertainty - $offset}]
                }
                if {$direction eq "in"} {
                    set top_part $offset
                    set bank_part $rest
                } else {
                    set top_part $rest
                    set bank_part $offset
                }
                puts $file [join [list $bank $group $direction $check $port [format %.2f $slack] [format %.2f $at] \
                    [format %.2f [dict get $reference $bank]] [format %.2f $top_part] [format %.2f $bank_part]] \t]
                incr rows
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {!$rows} {
                error "no timed pin among [llength $ports]"
            }
            list 1 [format "%d of %d pins timed, worst %.1f ps" $rows [llength $ports] $worst]
        }
    }
}
close $file
foreach bank $banks {
    puts [format "FIGURE %s reference %.1f ps" $bank [dict get $reference $bank]]
}
stop
