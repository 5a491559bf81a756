source [file join [file dirname [info script]] flat_session.tcl]

# slack
proc endpoints {end} {
    return "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}

proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        return {}
    }
    return [lindex $ends 0]
}

foreach {side check} {max setup min hold} {
    evaluate $check/$run {
        set end [worst $side]
        if {$end eq ""} {
            error "no $check path"
        }
        set slack [get_property $end slack]
        report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded \
            -fields {slew cap fanout} -digits 2 > $prefix.$check.rpt
        list [expr {$slack >= 0}] [format "%.1f ps, %s" $slack [endpoints $end]]
    }
}

# the same between registers alone, without the port budgets
foreach {side check} {max setup min hold} {
    set end [worst $side -from [all_registers -clock_pins] -to [all_registers -data_pins]]
    if {$end ne ""} {
        puts [format "FIGURE register %s %.1f ps, %s" $check [get_property $end slack] [endpoints $end]]
    }
}

# spare cells of both levels, from their spare tables, by flat name
proc spare_instances {} {
    set names {}
    foreach {level prefixes} {btb_bank {u_bank0/ u_bank1/ u_bank2/ u_bank3/} meander_btb {{}}} {
        set variable SPARE_TABLE_$level
        if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
            error "no spare table of $level ($variable)"
        }
        set file [open $::env($variable)]
        set rows 0
        foreach line [split [read $file] \n] {
            if {$line eq "" || [string match #* $line] || [string match instance,* $line]} {
                continue
            }
            foreach prefix $prefixes {
                dict set names $prefix[lindex [split $line ,] 0] 1
            }
            incr rows
        }
        close $file
        if {$rows == 0} {
            error "empty spare table of $level"
        }
    }
    return $names
}

# Every endpoint is timed and every register clocked, but for the spare
# flip-flops, whose clock pins are tied until a fix connects them.
evaluate unconstrained/$run {
    with_output_to_variable text { check_setup -verbose }
    set file [open $prefix.check_setup.txt w]
    puts $file $text
    close $file
    set spares [spare_instances]
    set counts {}
    set apart 0
    set what ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (?:is|are) (\d+) (.*?)\.?$} $line -> count what]} {
            dict set counts $what $count
        } elseif {[string match Warning* $line]} {
            error "cannot read check_setup: $line"
        } elseif {[regexp {^\s+(\S+)/\S+$} $line -> instance] && $what eq "unclocked register/latch pins"
                  && [dict exists $spares $instance]} {
            dict incr counts $what -1
            incr apart
        }
    }
    set counts [dict filter $counts value {[1-9]*}]
    set figure "check_setup clean"
    if {[dict size $counts]} {
        set figure [join [lmap {what count} $counts { string cat $count " " $what }] ", "]
    }
    list [expr {[dict size $counts] == 0}] "$figure; $apart spare flip-flop clock pins apart"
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

proc mean {values} {
    if {![llength $values]} {
        error "no values"
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# the level that owns a leaf instance
proc owner {instance} {
    foreach bank $::banks {
        if {[string match $bank/* $instance]} {
            return $bank
        }
    }
    return top
}

# registers of clk, as the tree's sinks: macros and clock gates are left out
evaluate clocks/$run {
    set registers {}
    foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
            continue
        }
        set instance [get_full_name $cell]
        dict set registers $instance [list [get_full_name $pin] [arrival $pin] [owner $instance]]
    }
    set times {}
    dict for {instance record} $registers {
        dict lappend times [lindex $record 2] [lindex $record 1]
    }
    set ::flat_mean [mean [concat {*}[dict values $times]]]
    set ::top_mean [mean [dict get $times top]]
    set ::registers $registers
    list 1 [format "%d registers of clk at %.1f ps mean, %d of them at the top at %.1f ps" \
        [dict size $registers] $::flat_mean [llength [dict get $times top]] $::top_mean]
}

# the registers that the port delays count from, as the timer holds them
evaluate references/$run {
    write_sdc -no_timestamp $prefix.effective.sdc
    set file [open $prefix.effective.sdc]
    set text [read $file]
    close $file
    set references {}
    set edges 0
    foreach line [split $text \n] {
        if {![regexp {^set_(input|output)_delay } $line]} {
            continue
        }
        if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
            dict set references $clock $pin 1
        } else {
            incr edges
        }
    }
    set figure "$edges port delays from a clock edge"
    dict for {clock pins} $references {
        foreach pin [dict keys $pins] {
            set pin [get_pins $pin]
            append figure [format "; %s from %s at %.1f ps (early %.1f, late %.1f)" $clock [get_full_name $pin] \
                [arrival $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        }
    }
    list [expr {$edges == 0 && [dict size $references] > 0}] $figure
}

# A bank's port registers are those on paths from its input pins and to its
# output pins; the top's boundary registers are those on the far side.
proc register_of {pin} {
    set instance [get_full_name [get_property $pin instance]]
    if {[dict exists $::registers $instance]} {
        return $instance
    }
    return ""
}

proc boundary {bank} {
    set clock_pins {}
    set inside {}
    set outside {}
    set data_pins {}
    foreach pin [get_pins $bank/*] {
        if {[llength [get_property $pin clocks]]} {
            lappend clock_pins $pin
            continue
        }
        lappend data_pins $pin
        if {[get_property $pin direction] eq "input"} {
            set near [get_fanout -from $pin -endpoints_only]
            set far [get_fanin -to $pin -startpoints_only]
        } else {
            set near [get_fanin -to $pin -startpoints_only]
            set far [get_fanout -from $pin -endpoints_only]
        }
        foreach end $near {
            set register [register_of $end]
            if {$register ne "" && [owner $register] eq $bank} {
                dict set inside $register 1
            }
        }
        foreach end $far {
            set register [register_of $end]
            if {$register ne "" && [owner $register] eq "top"} {
                dict set outside $register 1
            }
        }
    }
    dict set ::data_pins $bank $data_pins
    return [list $clock_pins [dict keys $inside] [dict keys $outside]]
}

set clock_file [open $prefix.clocks.tsv w]
puts $clock_file [join {bank clock_pin_ps port_registers port_mean_ps port_min_ps port_max_ps inside_ps top_registers top_mean_ps offset_ps} \t]
set pin_times {}
set port_means {}
foreach bank $banks {
    evaluate clocks/$bank {
        lassign [boundary $bank] clock_pins inside outside
        if {[llength $clock_pins] != 1} {
            error "$bank has [llength $clock_pins] clock pins"
        }
        set at_pin [arrival [lindex $clock_pins 0]]
        set times [lmap register $inside { lindex [dict get $::registers $register] 1 }]
        set far [lmap register $outside { lindex [dict get $::registers $register] 1 }]
        set port_mean [mean $times]
        set top_side [mean $far]
        lappend ::pin_times $at_pin
        lappend ::port_means $port_mean
        puts $::clock_file [join [list $bank [format %.2f $at_pin] [llength $times] [format %.2f $port_mean] \
            [format %.2f [tcl::mathfunc::min {*}$times]] [format %.2f [tcl::mathfunc::max {*}$times]] \
            [format %.2f [expr {$port_mean - $at_pin}]] [llength $far] [format %.2f $top_side] \
            [format %.2f [expr {$port_mean - $top_side}]]] \t]
        puts [format "FIGURE %s clock pin %.1f ps; %d port registers at %.1f ps mean (%.1f to %.1f, spread %.1f), %.1f ps inside the bank; %d top registers across the boundary at %.1f ps mean, bank minus top %+.1f ps" \
            $bank $at_pin [llength $times] $port_mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [spread $times] [expr {$port_mean - $at_pin}] [llength $far] $top_side [expr {$port_mean - $top_side}]]
        list 1 [format "clock pin %.1f ps, port registers %.1f ps" $at_pin $port_mean]
    }
}
close $clock_file
if {[llength $pin_times] == [llength $banks] && [llength $banks] > 1} {
    puts [format "FIGURE banks spread between copies: clock pin %.1f ps, port register mean %.1f ps" \
        [spread $pin_times] [spread $port_means]]
}

# paths that cross a bank boundary
foreach bank $banks {
    foreach {side check} {max setup min hold} {
        evaluate $check/$bank {
            set end [worst $side -through [dict get $::data_pins $bank]]
            if {$end eq ""} {
                error "no $check path through $bank"
            }
            set slack [get_property $end slack]
            list [expr {$slack >= 0}] [format "%.1f ps, %s" $slack [endpoints $end]]
        }
    }
}

# paths that start and end inside each copy
foreach bank $banks {
    set cells [get_cells $bank/*]
    foreach {side check} {max setup min hold} {
        evaluate inside/$check/$bank {
            set end [worst $side -from $cells -to $cells]
            if {$end eq ""} {
                error "no $check path inside $bank"
            }
            set slack [get_property $end slack]
            list [expr {$slack >= 0}] [format "%.1f ps, %s" $slack [endpoints $end]]
        }
    }
}

stop
