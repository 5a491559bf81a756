source flow/levels/$::env(LEVEL).tcl
source flow/stages/open.tcl

# the released layout, as its final stage wrote it
foreach lef [concat $lef_files $block_lef_files] {
    read_lef $lef
}
read_def $eco_start
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# used spares
# Each one that the change names must be in the list of used spares, and
# stand where the spare stage put it, with its inputs on a tie net.
set used {}
set list [open $eco_used_spares]
gets $list header
if {$header ne "instance,cell,output_net,function"} {
    error "eco: $eco_used_spares starts with \"$header\""
}
while {[gets $list line] >= 0} {
    lassign [split $line ,] name master output
    dict set used $name [list $master $output]
}
close $list

proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $::spare_tie]} {
            return 1
        }
    }
    return 0
}

proc eco_spare {name} {
    global used
    if {![dict exists $used $name]} {
        error "eco: $name is not in the list of used spares"
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no spare $name in the layout"
    }
    set master [lindex [dict get $used $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
        error "eco: $name is a [[$inst getMaster] getName], not a $master"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
            error "eco: input [[$iterm getMTerm] getName] of $name is not tied, so it is no free spare"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "eco: the output of $name is already on net [[$iterm getNet] getName]"
        }
    }
    return $inst
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# A change may keep a changed net's wires where they lie on masks that it
# would otherwise change: the net then keeps the old wires that still serve
# its pins, and only a branch to its new pins is routed.
set kept {}
proc eco_keep_wiring {source target} {
    dict set ::kept [$target getName] [$source getName]
}

# the change, by query on the released layout
set before [net_shapes]
source $eco_change

dict for {name entry} $used {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [lindex $entry 1]} {
                error "eco: the output of $name is not on [lindex $entry 1]"
            }
        }
    }
}

# No cell may be added, removed, moved or changed.
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]
        || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "eco: cell $name was added, moved or changed"
    }
    incr cells
}
if {$cells != [dict size $start_cells]} {
    error "eco: [expr {[dict size $start_cells] - $cells}] cells were removed"
}

# the shapes of a wire, each with the layers that it joins
proc wire_shapes {wire} {
    set shapes {}
    set shape [odb::dbShape]
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    while {[$walk next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list via [$via getName] $box [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]]
        } else {
            set layer [[$shape getTechLayer] getName]
            lappend shapes [list wire $layer $box [list $layer]]
        }
    }
    return $shapes
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc common_layer {a b} {
    foreach layer $a {
        if {$layer in $b} {
            return 1
        }
    }
    return 0
}

# the layers and box of a pin
proc pin_place {iterm} {
    set layers {}
    foreach pin [[$iterm getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] ni $layers} {
                lappend layers [$layer getName]
            }
        }
    }
    set box [$iterm getBBox]
    list $layers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The old wires that still serve the target net's pins: a shape on the
# lower metals that ends in nothing but a pin that left the net goes, until
# none is left. A shape on a held mask stays, even where it now ends open.
proc kept_wiring {source target} {
    global eco_trim_layers
    set shapes [wire_shapes [[[ord::get_db_block] findNet $source] getWire]]
    set count [llength $shapes]
    set pins {}
    foreach iterm [concat [[[ord::get_db_block] findNet $source] getITerms] [[[ord::get_db_block] findNet $target] getITerms]] {
        dict set pins [pin_name $iterm] [pin_place $iterm]
    }
    set staying [lmap iterm [[[ord::get_db_block] findNet $target] getITerms] {pin_name $iterm}]

    for {set i 0} {$i < $count} {incr i} {
        set neighbours($i) {}
        set touched($i) {}
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $shapes $i] kind name box layers
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $shapes $j] - - other other_layers
            if {[overlap $box $other]} {
                foreach layer $layers {
                    if {$layer in $other_layers} {
                        lappend neighbours($i) [list $j $layer]
                        lappend neighbours($j) [list $i $layer]
                    }
                }
            }
        }
        dict for {pin place} $pins {
            lassign $place pin_layers pin_box
            if {[common_layer $layers $pin_layers] && [overlap $box $pin_box]} {
                lappend touched($i) $pin
            }
        }
    }

    set removed {}
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i < $count} {incr i} {
            if {$i in $removed} {
                continue
            }
            set layers [lindex $shapes $i 3]
            set trimmable 1
            foreach layer $layers {
                if {$layer ni $eco_trim_layers} {
                    set trimmable 0
                }
            }
            set serving [llength [lmap pin $touched($i) {if {$pin in $staying} {set pin} else continue}]]
            set live {}
            foreach neighbour $neighbours($i) {
                lassign $neighbour j layer
                if {$j ni $removed} {
                    dict lappend live $layer $j
                }
            }
            # a wire with one live neighbour, or a via open on one of its
            # layers, ends in nothing that stays
            if {[lindex $shapes $i 0] eq "via"} {
                set open [expr {[dict size $live] < 2}]
            } else {
                set open [expr {[llength [lsort -unique [concat {*}[dict values $live]]]] <= 1}]
            }
            if {$trimmable && $serving == 0 && $open} {
                lappend removed $i
                set changed 1
            }
        }
    }

    # No kept shape may touch a pin that left the net, and every kept pin
    # must still be reached.
    set reached {}
    for {set i 0} {$i < $count} {incr i} {
        if {$i in $removed} {
            continue
        }
        foreach pin $touched($i) {
            if {$pin ni $staying} {
                error "eco: the kept wires of $target still touch $pin, which left the net"
            }
            lappend reached $pin
        }
    }
    set kept_shapes {}
    set dropped_shapes {}
    for {set i 0} {$i < $count} {incr i} {
        if {$i in $removed} {
            lappend dropped_shapes [lindex $shapes $i]
        } else {
            lappend kept_shapes [lindex $shapes $i]
        }
    }
    list $kept_shapes $dropped_shapes [lsort -unique $reached]
}

# Changed nets lose their wires, but for those that a change keeps: their
# kept shapes are written to the wiring plan, which the splice reads.
set changed {}
set plan [open $build/reports/metal_eco_plan.txt w]
set extended {}
dict for {target source} $kept {
    lassign [kept_wiring $source $target] kept_shapes dropped_shapes reached
    set target_net [$block findNet $target]
    set new_pins [lmap iterm [$target_net getITerms] {
        set pin [pin_name $iterm]
        if {$pin in $reached} continue else {set iterm}
    }]
    if {![llength $new_pins]} {
        error "eco: $target keeps its wires but gains no pin"
    }

    # The branch ends on the kept wire nearest the new pins, on the
    # routing layers of the change.
    set x 0
    set y 0
    foreach iterm $new_pins {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $new_pins]}]
    set y [expr {$y / [llength $new_pins]}]
    set anchor {}
    set nearest {}
    foreach shape $kept_shapes {
        lassign $shape kind layer box
        if {$kind ne "wire" || $layer ni $eco_anchor_layers} {
            continue
        }
        lassign $box x1 y1 x2 y2
        set distance [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set anchor $shape
        }
    }
    if {$anchor eq ""} {
        error "eco: the kept wires of $target have no shape on $eco_anchor_layers to branch from"
    }
    dict set extended $target [list $source $kept_shapes $anchor $new_pins]
    puts $plan "keep $target from $source anchor [lindex $anchor 1] [lindex $anchor 2]"
    foreach shape $dropped_shapes {
        puts $plan "drop $source [lindex $shape 0] [lindex $shape 1] [lindex $shape 2]"
    }
    puts "eco: $target keeps [llength $kept_shapes] shapes of the wires of $source, drops [llength $dropped_shapes],\
        and branches to [join [lmap iterm $new_pins {pin_name $iterm}]] from [lindex $anchor 1] [lindex $anchor 2]"
}
close $plan

dict for {name pins} [net_shapes] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net isSpecial]} {
        error "eco: the change touches special net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
}
set file [open $build/reports/metal_eco_nets.txt w]
puts $file [join [lsort $changed] \n]
close $file
puts "eco: [llength $changed] nets changed: [lsort $changed]"
write_def $build/metal_eco_edited.def

# A net that keeps its wires is held with them, but for the shape that its
# branch ends on, which becomes a pin of the branch, a net of its own for
# the router that takes the new pins.
set routed [lmap name $changed {if {[dict exists $extended $name]} continue else {set name}}]
set branches {}
dict for {target entry} $extended {
    lassign $entry source kept_shapes anchor new_pins
    set net [$block findNet $target]
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $kept_shapes {
        if {$shape eq $anchor} {
            continue
        }
        lassign $shape kind name box
        lassign $box x1 y1 x2 y2
        if {$kind eq "via"} {
            set via [$tech findVia $name]
            if {$via eq "NULL"} {
                set via [$block findVia $name]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $special $via [expr {$x1 - [$origin xMin]}] [expr {$y1 - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$tech findLayer $name] $x1 $y1 $x2 $y2 NONE
        }
    }
    $net setSpecial
    set branch [odb::dbNet_create $block "${target}_branch"]
    foreach iterm $new_pins {
        $iterm disconnect
        $iterm connect $branch
    }
    set term [odb::dbBTerm_create $branch "${target}_branch"]
    $term setIoType INOUT
    set pin [odb::dbBPin_create $term]
    lassign $anchor - layer box
    odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
    $pin setPlacementStatus FIRM
    lappend routed [$branch getName]
    lappend branches [$branch getName]
}
set file [open $build/reports/metal_eco_routed_nets.txt w]
puts $file [join [lsort $routed] \n]
close $file

# Every other net is held: it becomes special, with each of its shapes as a
# special wire, so that the router sees them and moves none of them. Nets
# without a wire, such as unread bank outputs, are held too.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $routed [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held"

# the changed nets alone, on the lower metals
set_routing_layers -signal $eco_signal_layers
global_route -allow_congestion -verbose
detailed_route -output_drc $build/reports/metal_eco_drc.rpt -verbose 1
write_def $build/metal_eco_routed.def

# A branch's pin lies on its net's held wires, so the router reports the
# two as touching; they are one net once spliced. Any other violation
# stops the stage, and the spliced layout is checked again as a whole.
set report [open $build/reports/metal_eco_drc.rpt]
set violations 0
set between_branches 0
set sources {}
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        set nets [lsort -unique [lmap source $sources {regsub {^net:} $source {}}]]
        set pair 0
        foreach target [dict keys $extended] {
            if {[llength [lmap net $nets {if {$net in [list $target ${target}_branch]} continue else {set net}}]] == 0} {
                set pair 1
            }
        }
        if {!$pair} {
            error "eco: the router left a violation between $sources"
        }
        incr between_branches
    }
}
close $report
if {$violations != $between_branches} {
    error "eco: $violations violations in $build/reports/metal_eco_drc.rpt, $between_branches of them read"
}
puts "eco: $violations violations, each between a held net and its own branch"

# The changed nets' new wiring goes into the edited layout, whose other
# wires are as they were.
exec python3 scripts/metal_eco_splice.py $eco_start $build/metal_eco_edited.def $build/metal_eco_routed.def \
    $build/reports/metal_eco_routed_nets.txt $build/reports/metal_eco_plan.txt $build/final.def >@ stdout 2>@ stderr
