source [file join [file dirname [info script]] level_session.tcl]

# The arrival is taken midway between the early and late rising arrival, as
# the other checks count it. The clk port's edge is at 0 ps, so the figure is
# the insertion delay from the port, the port's driving cell included.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late [expr {($early + $late) / 2.0}]]
}

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && "clk" in [lmap clock [get_property $pin clocks] { get_property $clock name }]} {
            return $pin
        }
    }
    error "no pin of [get_full_name $cell] takes clk"
}

# registers of clk
# Flip-flops and latches only. Clock gates, SRAMs and the banks' timing views
# are listed apart, so a bank's own registers never enter the top's figures.
evaluate registers {
    set registers {}
    foreach {kind option} {flop -edge_triggered latch -level_sensitive} {
        foreach pin [all_registers $option -clock clk -clock_pins] {
            set cell [get_property $pin instance]
            if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
                continue
            }
            dict set registers [get_full_name $cell] [list $kind [get_full_name $pin] {*}[arrival $pin]]
        }
    }
    set flops [dict size [dict filter $registers script {name record} { expr {[lindex $record 0] eq "flop"} }]]
    list [expr {$flops > 0}] "$flops flip-flops and [expr {[dict size $registers] - $flops}] latches on clk"
}
if {$failures} {
    stop
}

# port registers
# Scan ports carry no data in mode func and scan_en reaches every scan flop,
# so neither counts. A register is a port register when an input reaches its
# D through logic alone, or when it starts a path to an output.
evaluate port_registers {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^scan_(en|in)} [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_out* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set port_registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        set name [get_full_name [get_property $pin instance]]
        if {[get_property $pin name] eq "D" && [dict exists $registers $name]} {
            dict set port_registers $name input
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        set name [get_full_name [get_property $pin instance]]
        if {[dict exists $registers $name]} {
            if {[dict exists $port_registers $name]} {
                dict set port_registers $name both
            } else {
                dict set port_registers $name output
            }
        }
    }
    set sides [lmap side {input output both} { dict size [dict filter $port_registers value $side] }]
    list [expr {[dict size $port_registers] > 0}] [format "%d registers, %d behind the %d data inputs,\
        %d ahead of the %d data outputs, %d on both" [dict size $port_registers] [lindex $sides 0] [llength $inputs] \
        [lindex $sides 1] [llength $outputs] [lindex $sides 2]]
}

# clock pins listed apart: banks, SRAMs, the bank clock gates and the
# early term registers beside them
evaluate clock_pins {
    set apart {}
    foreach cell [get_cells -quiet -filter "ref_name == btb_bank" *] {
        dict set apart [get_full_name $cell] [list bank [get_full_name [clock_pin $cell]] {*}[arrival [clock_pin $cell]]]
    }
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
        dict set apart [get_full_name $cell] [list sram [get_full_name [clock_pin $cell]] {*}[arrival [clock_pin $cell]]]
    }
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" u_xbar.gate*] {
        set name [get_full_name $cell]
        if {[regexp {^u_xbar\.gate\[[0-9]+\]\.u_gate\.u_cell$} $name]} {
            set pin [get_pins $name/CLK]
            dict set apart $name [list gate [get_full_name $pin] {*}[arrival $pin]]
        }
    }
    dict for {name record} $registers {
        if {[regexp {^u_xbar\.ready_gate\[[0-9]+\]} $name]} {
            dict set apart $name [list early_term {*}[lrange $record 1 end]]
        }
    }
    set counts {}
    foreach kind {bank sram gate early_term} {
        dict set counts $kind [dict size [dict filter $apart script {name record} { expr {[lindex $record 0] eq $kind} }]]
    }
    set wanted [dict get {btb_bank {bank 0 sram 8 gate 0 early_term 0} meander_btb {bank 4 sram 2 gate 4 early_term 4}} $level]
    list [expr {$counts eq $wanted}] "[join [lmap {kind count} $counts { string cat $count " " $kind }] {, }]; $wanted expected"
}
if {$failures} {
    stop
}

# Every driver of the tree up to the listed clock pins must have its wires
# from the parasitics. The extraction leaves a few leaf buffers without
# loads unannotated, and those are not on the way to any pin.
proc tree_drivers {pins} {
    set drivers {}
    set seen {}
    set queue $pins
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set net [get_nets -of_objects $pin]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            dict set drivers $name port
            continue
        }
        dict set drivers [get_full_name $driver] cell
        foreach input [get_pins -of_objects [get_property $driver instance] -filter "direction == input"] {
            if {"clk" in [lmap clock [get_property $input clocks] { get_property $clock name }]} {
                lappend queue $input
            }
        }
    }
    return $drivers
}

evaluate parasitics {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        error "no annotation report: [string range $text 0 200]"
    }
    set listed {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
            dict set listed $name 1
        }
    }
    set clock_pins [lmap {name record} [concat $registers $apart] { get_pins [lindex $record 1] }]
    set drivers [tree_drivers $clock_pins]
    set bare [lmap name [dict keys $drivers] { expr {[dict exists $listed $name] ? $name : [continue]} }]
    set figure "[llength $bare] of [dict size $drivers] clock tree drivers without wires"
    if {[llength $bare]} {
        append figure " ([join [lrange $bare 0 3] {, }])"
    }
    list [expr {[llength $bare] == 0}] "$figure; $unannotated unannotated drivers in the level"
}

# Figures are written only for a session whose items all passed so far.
if {$failures} {
    stop
}

# figures
proc figures {set records} {
    set times [lmap record $records { lindex $record 4 }]
    if {![llength $times]} {
        error "no arrivals in $set"
    }
    set least [tcl::mathfunc::min {*}$times]
    set largest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    return [list [llength $times] $least $mean $largest [expr {$largest - $least}]]
}

set summary [open $prefix.clock_tree.tsv w]
puts $summary [join {level corner set name count least_ps mean_ps largest_ps skew_ps} \t]
foreach {set records} [list registers [dict values $registers] \
                           port_registers [lmap name [dict keys $port_registers] { dict get $registers $name }]] {
    lassign [figures $set $records] count least mean largest skew
    puts $summary [join [list $level $corner $set all $count {*}[lmap value [list $least $mean $largest $skew] { format %.1f $value }]] \t]
    puts [format "FIGURE %-14s %d at %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $set $count $least $largest $mean $skew]
}
dict for {name record} $apart {
    lassign $record kind pin early late time
    set figure [format %.1f $time]
    puts $summary [join [list $level $corner $kind $pin 1 $figure $figure $figure 0.0] \t]
    puts [format "FIGURE %-14s %s at %.1f ps (early %.1f, late %.1f)" $kind $pin $time $early $late]
}
close $summary

set pins [open $prefix.clock_pins.tsv w]
puts $pins [join {pin kind port early_ps late_ps arrival_ps} \t]
dict for {name record} $registers {
    lassign $record kind pin early late time
    set side [expr {[dict exists $port_registers $name] ? [dict get $port_registers $name] : "none"}]
    puts $pins [join [list $pin $kind $side {*}[lmap value [list $early $late $time] { format %.1f $value }]] \t]
}
close $pins
item clock_tree 1 "$prefix.clock_tree.tsv, $prefix.clock_pins.tsv"
stop
