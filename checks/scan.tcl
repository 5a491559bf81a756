proc output_net {inst} {
    set iterm [$inst getFirstOutput]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# scan inputs reached from a net, through buffers and inverters
proc scan_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        switch -- [cell_class [$inst getMaster]] {
            scan_flop {
                if {$pin eq "SI"} {
                    lappend loads [list cell $inst]
                }
            }
            latch {
                if {$pin eq "D"} {
                    lappend loads [list cell $inst]
                }
            }
            buffer -
            inverter {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend loads {*}[scan_loads $next]
                }
            }
            macro {
                if {[string match scan_in* $pin]} {
                    lappend loads [list bank $inst $pin]
                }
            }
        }
    }
    return $loads
}

# elements from scan_in[index] to a scan output: {cell INST}, {bank INST PIN} or {port NAME}
proc trace_chain {block index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no scan_in\[$index\]"
    }
    set net [$bterm getNet]
    set elements {}
    set where "scan_in\[$index\]"
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set names [lmap load $loads {
                lassign $load kind object pin
                switch -- $kind {
                    port {set object}
                    cell {$object getName}
                    bank {string cat [$object getName] / $pin}
                }
            }]
            error "chain $index has [llength $loads] scan loads after $where: [lrange $names 0 3]"
        }
        set load [lindex $loads 0]
        lappend elements $load
        lassign $load kind object pin
        switch -- $kind {
            port {
                return $elements
            }
            cell {
                set where [$object getName]
                set net [output_net $object]
            }
            bank {
                set where "[$object getName]/$pin"
                set exit [$object findITerm [string map {scan_in scan_out} $pin]]
                if {$exit eq "NULL"} {
                    error "no scan output beside $where"
                }
                set net [$exit getNet]
            }
        }
        if {$net eq "NULL"} {
            error "chain $index stops at $where"
        }
        if {[llength $elements] > 1000000} {
            error "chain $index does not end"
        }
    }
}

# the clock port behind a register, through the tree's buffers and gates
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        switch -- [cell_class [$cell getMaster]] {
            buffer -
            inverter {
                set net [[$cell getFirstInput] getNet]
            }
            clock_gate {
                set net [[$cell findITerm CLK] getNet]
            }
            default {
                return ""
            }
        }
    }
    return ""
}

# the register behind a data pin, through buffers and inverters
proc data_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set cell [$driver getInst]
        switch -- [cell_class [$cell getMaster]] {
            buffer -
            inverter {
                set net [[$cell getFirstInput] getNet]
            }
            flop -
            scan_flop {
                return $cell
            }
            default {
                return NULL
            }
        }
    }
    return NULL
}

# A register that samples a register of the other clock: the first stage of a
# synchronizer, or a capture of data held for the handshake. No chain may end
# a segment on either.
proc samples_other_clock {inst} {
    set source [data_source [$inst findITerm D]]
    if {$source eq "NULL"} {
        return 0
    }
    set own [clock_root $inst]
    set other [clock_root $source]
    return [expr {$own ne "" && $other ne "" && $own ne $other}]
}

# the first faults after the figure, and how many more there are
proc with_faults {figure faults} {
    if {[llength $faults] == 0} {
        return $figure
    }
    append figure "; [join [lrange $faults 0 3] {; }]"
    if {[llength $faults] > 4} {
        append figure "; [expr {[llength $faults] - 4}] more"
    }
    return $figure
}

# spare flip-flops: the instances of the spare table's rows that name a
# flip-flop member or cell
proc spare_table_flops {path} {
    if {![file readable $path]} {
        error "no spare table $path"
    }
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set header ""
    set rows 0
    set flops {}
    foreach line $lines {
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        if {$header eq ""} {
            set header $line
            if {$header ne "instance,cell,x_um,y_um,group,region"} {
                error "$path begins with $header, not instance,cell,x_um,y_um,group,region"
            }
            continue
        }
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![regexp {^spare_[^_]+_[^_]+_([^_]+)$} [lindex $fields 0] -> member]} {
            error "a row of $path that is not read: $line"
        }
        incr rows
        if {[string match flop* $member] || [regexp {^S?DF} [lindex $fields 1]]} {
            lappend flops [lindex $fields 0]
        }
    }
    if {$rows == 0} {
        error "$path lists no spares"
    }
    return $flops
}

# The spare flip-flops stand apart from the chains. Each must be a scan
# flip-flop of the design; returns the dict of those found and the faults.
proc spare_flops {block table} {
    if {[catch {spare_table_flops $table} names]} {
        return [list {} [list $names]]
    }
    set spares {}
    set absent {}
    set wrong {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend absent $name
        } elseif {[cell_class [$inst getMaster]] ne "scan_flop"} {
            lappend wrong "$name ([[$inst getMaster] getName])"
        } else {
            dict set spares $name 1
        }
    }
    set faults {}
    if {[llength $absent] > 0} {
        lappend faults "[llength $absent] spare flip-flops of $table not in the design, first [lindex $absent 0]"
    }
    if {[llength $wrong] > 0} {
        lappend faults "[llength $wrong] spare flip-flops of $table not scan flip-flops, first [lindex $wrong 0]"
    }
    return [list $spares $faults]
}

# registers: every one a scan flip-flop, every one on a chain
proc register_counts {block} {
    set plain 0
    set scan 0
    foreach inst [$block getInsts] {
        switch -- [cell_class [$inst getMaster]] {
            flop {
                incr plain
            }
            scan_flop {
                incr scan
            }
        }
    }
    return [list $plain $scan]
}

proc check_bank_chains {block table} {
    set chains [setting scan_chains]
    if {$chains != 16} {
        return [list 0 "the flow stitches $chains chains, not 16"]
    }
    lassign [register_counts $block] plain scan
    lassign [spare_flops $block $table] spares spare_faults
    set chained 0
    set chained_spares {}
    set lengths {}
    set faults {}
    for {set i 0} {$i < 16} {incr i} {
        if {[catch {trace_chain $block $i} elements]} {
            lappend faults $elements
            continue
        }
        set flops 0
        foreach element $elements {
            if {[lindex $element 0] eq "cell" && [cell_class [[lindex $element 1] getMaster]] eq "scan_flop"} {
                incr flops
                if {[dict exists $spares [[lindex $element 1] getName]]} {
                    lappend chained_spares "[[lindex $element 1] getName] on chain $i"
                }
            }
        }
        incr chained $flops
        lappend lengths $flops
        set last [lindex $elements end-1]
        if {[lindex $elements end 1] ne "scan_out\[$i\]"} {
            lappend faults "chain $i leaves on [lindex $elements end 1]"
        }
        if {[lindex $last 0] ne "cell" || [cell_class [[lindex $last 1] getMaster]] ne "latch"} {
            lappend faults "chain $i ends without a lockup latch"
        }
    }
    set apart [dict size $spares]
    if {$chained - [llength $chained_spares] != $scan - $apart} {
        set faults [linsert $faults 0 "[expr {$scan - $apart - $chained + [llength $chained_spares]}] scan flip-flops on no chain"]
    }
    if {$plain > 0} {
        set faults [linsert $faults 0 "$plain flip-flops without scan"]
    }
    if {[llength $chained_spares] > 0} {
        lappend faults "[llength $chained_spares] spare flip-flops on a chain, first [lindex $chained_spares 0]"
    }
    lappend faults {*}$spare_faults
    set lengths [lsort -integer $lengths]
    set figure "[llength $lengths] chains traced, of [lindex $lengths 0] to [lindex $lengths end] flip-flops,\
        [expr {$chained - [llength $chained_spares]}] of [expr {$scan - $apart}] chained, $apart spare flip-flops apart"
    return [list [expr {[llength $faults] == 0}] [with_faults $figure $faults]]
}

# 16 chains on clk through a top segment and one chain of each bank, one on ahb_clk
proc check_top_chains {block table} {
    set chains [setting scan_chains]
    if {$chains != 16} {
        return [list 0 "the flow stitches $chains chains on clk, not 16"]
    }
    lassign [register_counts $block] plain scan
    lassign [spare_flops $block $table] spares spare_faults
    set chained 0
    set chained_spares {}
    set faults {}
    set bank_chains {}
    set crossings 0
    foreach inst [$block getInsts] {
        if {[cell_class [$inst getMaster]] eq "scan_flop" && [samples_other_clock $inst]} {
            incr crossings
        }
    }
    for {set i 0} {$i <= 16} {incr i} {
        if {[catch {trace_chain $block $i} elements]} {
            lappend faults $elements
            continue
        }
        set clock [expr {$i < 16 ? "clk" : "ahb_clk"}]
        set banks {}
        set flops 0
        set previous {}
        foreach element $elements {
            lassign $element kind object pin
            if {$kind eq "cell"} {
                if {[cell_class [$object getMaster]] eq "scan_flop"} {
                    incr flops
                    set previous $object
                    if {[dict exists $spares [$object getName]]} {
                        lappend chained_spares "[$object getName] on chain $i"
                    }
                    if {[clock_root $object] ne $clock} {
                        lappend faults "chain $i holds [$object getName] of clock '[clock_root $object]'"
                    }
                }
                continue
            }

            # a segment ends at a bank or at the scan output
            if {$previous ne "" && [samples_other_clock $previous]} {
                lappend faults "chain $i ends a segment on [$previous getName], which samples the other clock"
            }
            set previous {}
            if {$kind eq "bank"} {
                lappend banks [$object getName]
                dict lappend bank_chains [$object getName] $pin
            }
        }
        incr chained $flops
        if {[lindex $elements end 1] ne "scan_out\[$i\]"} {
            lappend faults "chain $i leaves on [lindex $elements end 1]"
        }
        set wanted [expr {$i < 16 ? {u_bank0 u_bank1 u_bank2 u_bank3} : {}}]
        if {[lsort $banks] ne $wanted} {
            lappend faults "chain $i passes banks {$banks}"
        }
        if {$flops == 0} {
            lappend faults "chain $i has no top segment"
        }
    }
    dict for {bank pins} $bank_chains {
        if {[llength [lsort -unique $pins]] != 16} {
            lappend faults "$bank has [llength [lsort -unique $pins]] chains in use"
        }
    }
    if {$crossings == 0} {
        lappend faults "no register samples the other clock, so the crossings were not found"
    }
    set apart [dict size $spares]
    if {$chained - [llength $chained_spares] != $scan - $apart} {
        set faults [linsert $faults 0 "[expr {$scan - $apart - $chained + [llength $chained_spares]}] scan flip-flops on no chain"]
    }
    if {$plain > 0} {
        set faults [linsert $faults 0 "$plain flip-flops without scan"]
    }
    if {[llength $chained_spares] > 0} {
        lappend faults "[llength $chained_spares] spare flip-flops on a chain, first [lindex $chained_spares 0]"
    }
    lappend faults {*}$spare_faults
    set figure "[expr {$chained - [llength $chained_spares]}] of [expr {$scan - $apart}] flip-flops on 17 chains,\
        $apart spare flip-flops apart, $crossings sample the other clock"
    return [list [expr {[llength $faults] == 0}] [with_faults $figure $faults]]
}
