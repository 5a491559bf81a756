source flow/levels/$::env(LEVEL).tcl
source flow/stages/open.tcl
source flow/eco/netlist.tcl

# the released layout, as its final stage left it
read_libraries
read_db $eco_start
set ::clock_tree_built 0
read_constraints
set_layers
extract_parasitics -for_timing -ext_model_file $extraction_rules
follow_tree
report_stage functional_eco_start
lassign [split $signal_layers -] bottom_layer top_layer

set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set before [net_shapes]
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# new netlist
# Cone signatures recurse as deep as the logic.
interp recursionlimit {} 20000
puts "eco: [read_netlist $eco_netlist] cells in $eco_netlist"

# Registers are paired by name. Those that eco_registers names take their
# cones from the new netlist; the sign-off equivalence check proves that
# every other register kept its function.
proc plain_name {name} {
    string map {\\[ [ \\] ]} $name
}

set changed {}
set added_registers {}
foreach name [lsort [array names eco_cells]] {
    lassign $eco_cells($name) master pins
    if {![register_master $master] || [[$db findMaster $master] isBlock]} {
        continue
    }
    set listed 0
    foreach pattern $eco_registers {
        if {[string match $pattern [plain_name $name]]} {
            set listed 1
        }
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" && !$listed} {
        error "eco: register [plain_name $name] is new but eco_registers does not name it"
    }
    if {$listed} {
        lappend changed $name
    }
    if {$inst eq "NULL"} {
        lappend added_registers $name
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[register_master [$master getName]] && ![$master isBlock] && ![string match scan_lockup_* [$inst getName]]
        && ![info exists eco_cells([$inst getName])]} {
        error "eco: register [plain_name [$inst getName]] of the layout is missing from the new netlist"
    }
}
puts "eco: [llength $changed] registers take new cones, [llength $added_registers] of them new"

# new flip-flops
# Each is the scan twin of its synthesized flip-flop, as the scan swap makes
# it. Clock, scan enable and scan input are joined after placement.
set eco_added {}
foreach name $added_registers {
    lassign $eco_cells($name) master pins
    if {![dict exists $scan_swaps $master]} {
        error "eco: $master of [plain_name $name] has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swaps $master]] $name]
    lappend eco_added $inst
    [$inst findITerm QN] connect [odb::dbNet_create $block "eco_net[string trimright [dict get $pins QN] _]"]
}

# cones
set eco_port_buffers {}
map_database_signals
set old_inputs {}
foreach name $changed {
    lassign $eco_cells($name) master pins
    set inst [$block findInst $name]
    dict for {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {![$iterm isInputSignal] || [$iterm isClocked]} {
            continue
        }
        set copy [copy_signal $net [$inst getLocation]]
        set old [$iterm getNet]
        if {$old ne $copy} {
            $iterm disconnect
            $iterm connect $copy
            if {$old ne "NULL"} {
                lappend old_inputs $old
            }
        }
    }
}
set removed [sweep_from $old_inputs]
puts "eco: [llength $eco_added] cells added, [llength $removed] cells of the old cones removed"

# Inputs that nothing read before get port buffers, which repair must keep
# to the end, as every port has one.
foreach buffer $eco_port_buffers {
    $buffer setDoNotTouch 1
}

# The constraints name the crossing's registers by pattern, so they are read
# again now that the new flip-flops stand. Read a second time in one session,
# they left every slack of the released layout as it was.
follow_tree

# Placement and repair move, size and buffer only the new cells and the nets
# whose pins changed. Every other cell and net is held as released.
proc hold_unchanged {before start_cells} {
    set block [ord::get_db_block]
    set held {}
    dict for {name pins} [net_shapes] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            set net [$block findNet $name]
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    dict for {name entry} $start_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch 1
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
            lappend held $inst
        }
    }
    return $held
}

proc release_held {held start_cells} {
    foreach object $held {
        $object setDoNotTouch 0
    }
    set block [ord::get_db_block]
    dict for {name entry} $start_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus [lindex $entry 1]
        }
    }
}

# New cells start at the mean place of the pins that they connect to, found
# again a few times as their neighbours move.
proc pin_place {iterm places} {
    set inst [$iterm getInst]
    if {[dict exists $places [$inst getName]]} {
        return [dict get $places [$inst getName]]
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

proc start_places {cells} {
    set places {}
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $cells {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst ne $inst && ([dict exists $places [$other_inst getName]] || [$other_inst isPlaced])} {
                        lappend points [pin_place $other $places]
                    }
                }
                foreach port [$net getBTerms] {
                    lassign [$port getFirstPinLocation] found x y
                    if {$found} {
                        lappend points [list $x $y]
                    }
                }
            }
            if {[llength $points]} {
                set x [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]
                set y [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
                dict set places [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
            }
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    foreach inst $cells {
        lassign [dict get $places [$inst getName]] x y
        set master [$inst getMaster]
        set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {cells} {
    set points [lmap inst $cells { center $inst }]
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set held [hold_unchanged $before $start_cells]
start_places $eco_added
global_placement -incremental -timing_driven -density $place_density
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_cell_moves
detailed_placement
check_placement
release_held $held $start_cells

# clocks of the new flip-flops
# The new flip-flops hang in groups of at most eco_leaf_sinks on copies of
# the nearest leaf of their clock's tree, fed from where that leaf's branch
# is fed and placed among its group. They are then clocked at the depth of
# the other registers, and no released leaf takes more load, which would
# move its registers' clock and the AHB inputs' hold with it.
proc clock_root {net} {
    global eco_cells eco_driver
    while {[info exists eco_driver($net)]} {
        lassign $eco_driver($net) name pin
        set master [lindex $eco_cells($name) 0]
        if {![buffer_master $master]} {
            return "$name/$pin"
        }
        set net [dict get [lindex $eco_cells($name) 1] A]
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set leaves {}
foreach name [array names eco_cells] {
    lassign $eco_cells($name) master pins
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $name in $added_registers || ![dict exists $pins CLK] || ![regexp {^(DFF|SDF)} $master]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {[net_driver $leaf] ne ""} {
        dict set leaves [clock_root [dict get $pins CLK]] [$leaf getName] 1
    }
}
set by_root {}
foreach name $added_registers {
    set root [clock_root [dict get [lindex $eco_cells($name) 1] CLK]]
    if {![dict exists $leaves $root]} {
        error "eco: no leaf of the layout's clock tree drives flip-flops clocked by $root"
    }
    dict lappend by_root $root [$block findInst $name]
}
set clock_buffers_added {}
dict for {root flops} $by_root {
    set flops [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $flops]
    set groups [expr {([llength $flops] + $eco_leaf_sinks - 1) / $eco_leaf_sinks}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $flops [expr {$group * [llength $flops] / $groups}] [expr {($group + 1) * [llength $flops] / $groups - 1}]]
        set middle [centroid $members]
        set nearest ""
        dict for {leaf -} [dict get $leaves $root] {
            set driver [net_driver [$block findNet $leaf]]
            set length [distance [center $driver] $middle]
            if {$nearest eq "" || $length < $nearest_length} {
                set nearest $driver
                set nearest_length $length
            }
        }
        # The leaf's buffer and the buffer before it are copied, so that the
        # released branch above them takes only the small input of one more
        # buffer, not the large one of a leaf buffer.
        set index [expr {[llength $clock_buffers_added] / 2}]
        set upper [net_driver [[lindex [lmap pin [$nearest getITerms] { if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set pin } else continue }] 0] getNet]]
        set source [lindex [lmap pin [$upper getITerms] { if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { $pin getNet } else continue }] 0]
        set net $source
        foreach model [list $upper $nearest] level {branch leaf} {
            set buffer [odb::dbInst_create $block [$model getMaster] "clkbuf_eco_${level}_$index"]
            set output [odb::dbNet_create $block "clknet_eco_${level}_$index"]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            lappend clock_buffers_added $buffer
            lappend eco_added $buffer
            set net $output
        }
        foreach inst $members {
            [$inst findITerm CLK] connect $net
        }
        puts "clock: [llength $members] new flip-flops of $root on [$net getName], copies of [$upper getName] and [$nearest getName] on [$source getName]"
    }
}

# scan enable
# The new flip-flops get buffers of their own on the branch of scan_en that
# feeds the nearest flip-flop, at most scan_enable_fanout pins each, so that
# no branch of the released tree takes more load.
set scan_enable_fanout 24
set flops [lmap name $added_registers { $block findInst $name }]
set middle [centroid $flops]
set nearest ""
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && $inst ni $flops} {
        set length [distance [center $inst] $middle]
        if {$nearest eq "" || $length < $nearest_length} {
            set nearest $inst
            set nearest_length $length
        }
    }
}
set branch [[$nearest findITerm SE] getNet]
foreach iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} {
        set branch [[[$iterm getInst] findITerm A] getNet]
    }
}
set groups [expr {([llength $flops] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
set enable_buffers {}
for {set group 0} {$group < $groups} {incr group} {
    set buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] "scan_enable_buffer_eco_$group"]
    set net [odb::dbNet_create $block "scan_enable_eco_$group"]
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    foreach inst [lrange $flops [expr {$group * [llength $flops] / $groups}] [expr {($group + 1) * [llength $flops] / $groups - 1}]] {
        [$inst findITerm SE] connect $net
    }
    lappend enable_buffers $buffer
    lappend eco_added $buffer
}
start_places [concat $clock_buffers_added $enable_buffers]
detailed_placement
puts "scan: the new flip-flops take scan_en from [$branch getName] through [llength $enable_buffers] buffers"

# scan chain
# A link of a chain may pass buffers and pairs of inverters that repair put
# in. The new flip-flops are all on ahb_clk, so they join the chain of the
# AHB slave and keep the plan of one chain for that clock. They go in as one
# run, nearest neighbour first, after the flip-flop of the chain that lies
# nearest to them, and the chain then goes on where it went before.
proc chain_next {net} {
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                if {$inverted} {
                    error "eco: [$inst getName] takes its scan input inverted"
                }
                return $iterm
            }
            if {[regexp {^(BUF|HB)} $master]} {
                lappend queue [[$inst findITerm Y] getNet] $inverted
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return ""
}

proc chain_flops {block chain} {
    set flops {}
    set iterm [chain_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {$iterm ne ""} {
        lappend flops [$iterm getInst]
        set iterm [chain_next [[[$iterm getInst] findITerm QN] getNet]]
    }
    return $flops
}

set fabric_chain $scan_chains
set after ""
foreach inst [lrange [chain_flops $block $fabric_chain] 0 end-1] {
    set length [distance [center $inst] $middle]
    if {$after eq "" || $length < $after_length} {
        set after $inst
        set after_length $length
    }
}
set resume [chain_next [[$after findITerm QN] getNet]]
set old_link [$resume getNet]
$resume disconnect

set left $flops
set point [center $after]
set net [[$after findITerm QN] getNet]
while {[llength $left]} {
    set nearest 0
    for {set index 0} {$index < [llength $left]} {incr index} {
        set length [distance [center [lindex $left $index]] $point]
        if {$index == 0 || $length < $nearest_length} {
            set nearest $index
            set nearest_length $length
        }
    }
    set inst [lindex $left $nearest]
    set left [lreplace $left $nearest $nearest]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set point [center $inst]
}
$resume connect $net
lappend removed {*}[sweep_from [list $old_link]]
puts "scan: [llength $flops] flip-flops added after [plain_name [$after getName]]"
puts "scan: chain $fabric_chain has [llength [chain_flops $block $fabric_chain]] flip-flops on ahb_clk"
global_connect
check_placement

# routing of the changed nets
puts "eco: [unroute_changed $before] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/functional_eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage functional_eco_routed
puts [format "eco: after routing, setup %.1f ps and hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# repair on the extracted wires, where the new paths need it
if {[worst_slack -max] < 0 || [worst_slack -min] < $hold_margin} {
    set routed [net_shapes]
    set held [hold_unchanged $before $start_cells]
    global_route -start_incremental
    repair_design
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
    repair_timing -setup -skip_cell_moves
    detailed_placement
    check_placement
    puts "repair: [unroute_changed $routed] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $build/reports/functional_eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    release_held $held $start_cells
    puts [format "eco: after repair, setup %.1f ps and hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

foreach buffer $eco_port_buffers {
    $buffer setDoNotTouch 0
}

# figures against the released layout
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set report [open $build/reports/functional_eco_removed.txt w]
foreach entry [lsort -index 0 $removed] {
    lassign $entry name master
    puts $report "[plain_name $name] $master"
}
close $report
puts "eco: $added cells added, [llength $removed] removed, $resized resized against the released layout"

# fill and final files, as the final stage writes them
filler_placement $fill_cells
global_connect
check_placement

save_stage functional_eco

# a signal net with two or more pins and no wire is unrouted
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set report [open $build/reports/functional_eco.txt a]
puts $report "wiring faults $unrouted"
close $report

write_def $build/final.def
write_verilog $build/final.v
set lefs $lef_files
if {[info exists block_lef_files]} {
    lappend lefs {*}$block_lef_files
}
exec python3 flow/stages/gds.py $layer_map $build/final.def $build/final.gds \
    --lef {*}$lefs --gds {*}$gds_files >@ stdout 2>@ stderr
