set here [file dirname [info script]]
source [file join $here common.tcl]
source [file join $here partition.tcl]
source [file join $here scan.tcl]

set level $env(LEVEL)
if {[catch {read_design $env(DESIGN)} block]} {
    item design 0 "cannot evaluate: $block"
    finish
}
set die [$block getDieArea]
set tolerance [expr {[$block getDbUnitsPerMicron] / 10}]

# flow settings, sourced apart so that no command in them runs
set settings [interp create]
$settings eval {proc unknown args {}}
if {[catch {$settings eval [list source [file join $here .. flow levels $level.tcl]]} message]} {
    item settings 0 "cannot evaluate: $message"
}

proc setting {name} {
    if {![$::settings eval [list info exists $name]]} {
        error "flow/levels/$::level.tcl sets no $name"
    }
    return [$::settings eval [list set $name]]
}

proc routing_level {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    return [$layer getRoutingLevel]
}

proc is_signal {bterm} {
    return [expr {[$bterm getSigType] ni {POWER GROUND}}]
}

# die edge that a pin lies on
proc pin_side {bterm} {
    global die tolerance
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] >= [$die yMax] - $tolerance} {
                lappend sides north
            } elseif {[$box yMin] <= [$die yMin] + $tolerance} {
                lappend sides south
            } elseif {[$box xMin] <= [$die xMin] + $tolerance} {
                lappend sides west
            } elseif {[$box xMax] >= [$die xMax] - $tolerance} {
                lappend sides east
            } else {
                lappend sides inside
            }
        }
    }
    if {[llength $sides] == 0} {
        return unplaced
    }
    return [join [lsort -unique $sides] +]
}

# bus bits counted once, as NAME[*]
proc check_pin_sides {block rules} {
    set wrong {}
    set pins 0
    foreach bterm [$block getBTerms] {
        if {![is_signal $bterm]} {
            continue
        }
        incr pins
        set name [$bterm getName]
        set wanted none
        foreach {pattern side} $rules {
            if {[string match $pattern $name]} {
                set wanted $side
                break
            }
        }
        set side [pin_side $bterm]
        if {$side ne $wanted} {
            regsub {\[\d+\]$} $name {[*]} bus
            dict set wrong $bus "$side, not $wanted"
        }
    }
    set figure "[expr {$pins - [dict size $wrong]}] of $pins pins on their edge"
    foreach bus [lrange [dict keys $wrong] 0 5] {
        append figure "; $bus [dict get $wrong $bus]"
    }
    return [list [expr {[dict size $wrong] == 0}] $figure]
}

# logic cells inside hard blockages or within the flow's halo of a macro
proc check_keepouts {block} {
    set halo [expr {round([setting macro_halo] * [$block getDbUnitsPerMicron])}]
    set keepouts {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
            lappend keepouts [$blockage getBBox]
        }
    }
    foreach inst [$block getInsts] {
        if {[cell_class [$inst getMaster]] eq "macro"} {
            set box [$inst getBBox]
            lappend keepouts [odb::Rect \
                [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[cell_class [$inst getMaster]] in {macro physical}} {
            continue
        }
        set box [$inst getBBox]
        foreach keepout $keepouts {
            if {[overlaps $box $keepout]} {
                incr intruders
                break
            }
        }
    }
    set figure "$intruders cells in [llength $keepouts] keep-outs (blockages, and [setting macro_halo] um around macros)"
    return [list [expr {$intruders == 0}] $figure]
}

# side of a macro that its signal pins face
proc macro_pin_side {inst} {
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            incr west
        } else {
            incr east
        }
    }
    if {$west > 0 && $east == 0} {
        return west
    }
    if {$east > 0 && $west == 0} {
        return east
    }
    return mixed
}

# eight SRAMs on the south edge in two rows of four, each row two pairs that
# face each other across a pin channel
proc check_bank_srams {block} {
    set srams {}
    foreach inst [$block getInsts] {
        if {[cell_class [$inst getMaster]] eq "macro"} {
            lappend srams [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst]
        }
    }
    if {[llength $srams] != 8} {
        return [list 0 "[llength $srams] macros, not 8"]
    }
    set core [$block getCoreArea]
    set south_limit 5.0
    set faults {}
    set channels {}
    set srams [lsort -integer -index 0 $srams]
    foreach row {0 1} {
        set members [lsort -integer -index 1 [lrange $srams [expr {4 * $row}] [expr {4 * $row + 3}]]]
        set height [microns $block [[[lindex $members 0 2] getBBox] dy]]
        foreach {west east} $members {
            set west [lindex $west 2]
            set east [lindex $east 2]
            foreach inst [list $west $east] {
                set lift [microns $block [expr {[[$inst getBBox] yMin] - [$core yMin]}]]
                if {$lift > $south_limit + $row * ($height + $south_limit)} {
                    lappend faults [format "%s %.1f um above the south edge" [$inst getName] $lift]
                }
            }
            set gap [microns $block [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            set faces "[macro_pin_side $west]/[macro_pin_side $east]"
            if {$faces ne "east/west" || $gap <= 0} {
                lappend faults "[$west getName] and [$east getName] face $faces"
            }
            lappend channels [format %.2f $gap]
        }
    }
    set figure "2 rows of 2 pairs on the south edge, pin channels [join $channels {, }] um"
    if {[llength $faults] > 0} {
        append figure "; [join $faults {; }]"
    }
    return [list [expr {[llength $faults] == 0}] $figure]
}

# bank quadrant and orientation at the top
proc check_bank_placement {block} {
    global die
    set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set passed 1
    set figures {}
    foreach {name orient quadrant} {u_bank0 R0 south-west u_bank1 MY south-east u_bank2 MX north-west u_bank3 R180 north-east} {
        set inst [find_instance $block $name]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set placed "[expr {$y < $center_y ? "south" : "north"}]-[expr {$x < $center_x ? "west" : "east"}]"
        if {[$inst getOrient] ne $orient || $placed ne $quadrant || ![$inst isPlaced]} {
            set passed 0
        }
        lappend figures "$name [$inst getOrient] $placed"
    }
    return [list $passed "[join $figures {, }] (want R0 SW, MY SE, MX NW, R180 NE)"]
}

# region SRAMs in the band between the bank rows, west of the center line
proc check_region_srams {block} {
    global die
    set band_bottom [[[find_instance $block u_bank0] getBBox] yMax]
    set band_top [[[find_instance $block u_bank2] getBBox] yMin]
    set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set srams {}
    set passed 1
    foreach inst [$block getInsts] {
        if {[cell_class [$inst getMaster]] ne "macro" || [string match u_bank* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] < $band_bottom || [$box yMax] > $band_top || [$box xMax] > $center_x} {
            set passed 0
        }
        lappend srams [format "%s at x %.1f" [$inst getName] [microns $block [$box xMin]]]
    }
    if {[llength $srams] != 2} {
        set passed 0
    }
    return [list $passed "[llength $srams] SRAMs: [join $srams {, }] (band, west half)"]
}

# the flow's layer settings, the pins, and any signal special wiring
proc check_layers {block top_layer} {
    set limit [routing_level $top_layer]
    set faults {}
    foreach name {signal_layers clock_layers pin_layer} {
        set highest [lindex [split [setting $name] -] end]
        if {[routing_level $highest] > $limit} {
            lappend faults "$name $highest"
        }
    }
    if {[$block getMaxRoutingLayer] > $limit} {
        lappend faults "the database allows routing to level [$block getMaxRoutingLayer]"
    }
    set pins 0
    foreach bterm [$block getBTerms] {
        if {![is_signal $bterm]} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                    incr pins
                }
            }
        }
    }
    if {$pins > 0} {
        lappend faults "$pins pin shapes above $top_layer"
    }
    set special 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $limit} {
                    incr special
                }
            }
        }
    }
    if {$special > 0} {
        lappend faults "$special signal special wires above $top_layer"
    }
    set figure "signals [setting signal_layers], clock [setting clock_layers], pins [setting pin_layer] (up to $top_layer; M8, M9 supply only)"
    if {[llength $faults] > 0} {
        append figure "; [join $faults {; }]"
    }
    return [list [expr {[llength $faults] == 0}] $figure]
}

# the spare table that the scan item counts the spare flip-flops from
if {[info exists env(SPARE_TABLE_$level)]} {
    set spare_table $env(SPARE_TABLE_$level)
} else {
    set spare_table views/$level/$level.spares.csv
}

if {$level eq "btb_bank"} {
    evaluate utilization {check_bank_utilization $block}
    evaluate keepouts {check_keepouts $block}
    evaluate pins {check_pin_sides $block {* north}}
    evaluate srams {check_bank_srams $block}
    evaluate scan {check_bank_chains $block $spare_table}
    evaluate layers {check_layers $block M6}
} else {
    if {[catch {utilization_pct $block} measured]} {
        item utilization 0 "cannot evaluate: $measured"
    } else {
        puts [format "     utilization    %.1f%% (no target at the top)" $measured]
    }
    evaluate channels {check_channels $block}
    evaluate keepouts {check_keepouts $block}
    evaluate pins {check_pin_sides $block {
        win_* west fe_* west rst_n west clk west
        trn_* east ahb_* east scan_* east
    }}
    evaluate banks {check_bank_placement $block}
    evaluate region_srams {check_region_srams $block}
    evaluate scan {check_top_chains $block $spare_table}
    evaluate layers {check_layers $block M7}
}

finish
