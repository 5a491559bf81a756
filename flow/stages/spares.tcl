# Spare cells are placed in groups after global placement, on a grid over
# each placement region of the level and beside its control units. Each
# group's inputs are tied low by its own tie cell and its outputs stay open.
# The flip-flops and the clock gate have their clock pins tied too, so the
# tree builder never sees them; a fix connects them in metal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# macros with their halo, as boxes in um
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list \
            [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box yMin]) / $dbu - $macro_halo}] \
            [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
    }
}

# A point under a macro moves to the nearer of the macro's west and east
# sides, as long as that side stays in the region.
proc clear_of_macros {x y region_box} {
    lassign $region_box x0 y0 x1 y1
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
            continue
        }
        set west [expr {$left - $::spare_clearance}]
        set east [expr {$right + $::spare_clearance}]
        if {($x - $left <= $right - $x && $west > $x0) || $east >= $x1} {
            set x $west
        } else {
            set x $east
        }
    }
    return [list $x $y]
}

proc region_of {x y} {
    set best ""
    set best_distance 1e30
    dict for {name box} $::spare_regions {
        lassign $box x0 y0 x1 y1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

# group centres on the grid of each region
set centres {}
dict for {region box} $spare_regions {
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / $spare_grid))}]
    set rows [expr {max(1, round(($y1 - $y0) / $spare_grid))}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
            set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
            lappend centres [list $region {*}[clear_of_macros $x $y $box] grid]
        }
    }
}

# more groups among each control unit's cells
proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

foreach {unit patterns} $spare_units {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                lappend xs [expr {double($x) / $dbu}]
                lappend ys [expr {double($y) / $dbu}]
                break
            }
        }
    }
    if {![llength $xs]} {
        error "spares: no cell of unit $unit matches $patterns"
    }
    # several groups of a unit spread along its cells' x order
    set y [median $ys]
    set xs [lsort -real $xs]
    for {set part 1} {$part <= $spare_unit_groups} {incr part} {
        set x [lindex $xs [expr {int([llength $xs] * $part / ($spare_unit_groups + 1.0))}]]
        set region [region_of $x $y]
        lappend centres [list $region {*}[clear_of_macros $x $y [dict get $spare_regions $region]] $unit]
    }
    puts "spares: unit $unit has [llength $xs] cells, median row at [format %.1f $y] um"
}

# A group stands in rows of about spare_row_width, from its centre's row
# outwards. Detailed placement then legalizes it with the rest.
set index [dict create]
set tie_master [[ord::get_db] findMaster $spare_tie]
foreach centre $centres {
    lassign $centre region x y reason
    dict incr index $region
    set group [format "%s_%02d" $region [dict get $index $region]]
    set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie"]
    set low [odb::dbNet_create $block "spare_${group}_low"]
    $low setSigType SIGNAL
    foreach mterm [$tie_master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            [$tie findITerm [$mterm getName]] connect $low
        }
    }

    set members [concat [list tie $spare_tie] $spare_members]
    set row_x [expr {$x - $spare_row_width / 2}]
    set row_y [expr {$y - $row_height}]
    set used 0.0
    foreach {member cell} $members {
        if {$member eq "tie"} {
            set inst $tie
        } else {
            set master [[ord::get_db] findMaster $cell]
            if {$master eq "NULL"} {
                error "spares: no cell $cell"
            }
            set inst [odb::dbInst_create $block $master "spare_${group}_$member"]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                    [$inst findITerm [$mterm getName]] connect $low
                }
            }
        }
        if {![[$inst getMaster] isSequential]} {
            set_dont_touch [get_cells [$inst getName]]
        }
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        if {$used + $width > $spare_row_width} {
            set row_y [expr {$row_y + $row_height}]
            set used 0.0
        }
        $inst setLocation [um [expr {$row_x + $used}]] [um $row_y]
        $inst setPlacementStatus PLACED
        set used [expr {$used + $width}]
    }
    puts "spares: group $group at ([format %.1f $x], [format %.1f $y]), [expr {[llength $members] / 2}] cells, $reason"
}

# Only the tie nets are held: a dont_touch flip-flop stops the tree builder,
# so the flip-flops are held by their placement status once legal.
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}
set spare_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]
puts "spares: [llength $centres] groups, $spare_count cells"
