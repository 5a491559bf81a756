source flow/levels/$::env(LEVEL).tcl
source flow/stages/open.tcl

open_stage place
level_step cts
set block [ord::get_db_block]

# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers that read them. Their clock pins are taken off the
# clock before the tree is built and put on the nearest leaf of the register
# tree after it. Blocks that a level lists in tree_blocks stay on the clock,
# so that the tree balances them with the registers and allows for the
# insertion delay of a hardened partition.
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ([info exists tree_blocks] && [$master getName] in $tree_blocks)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
            lappend macro_clocks [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

# the tree is routed on M4 to M6, so it is estimated with M5 wires, not with
# the platform's value for clock wires, which is nearly three times M5's
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

proc leaf_nets {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master getName] in $::clock_buffers} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[$iterm isClocked]} {
                set registers 1
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    return [lrange [$bterm getFirstPinLocation] 1 2]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
}

set macro_leaves {}
foreach entry $macro_clocks {
    lassign $entry iterm net
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf [leaf_nets $net] {
        lassign [driver_place $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set leaf_driver [driver_inst $best]
    if {[info exists macro_clock_buffered] && $macro_clock_buffered && $leaf_driver ne ""} {
        # An SRAM's clock pin loads a leaf as much as fifty registers do, and
        # on a leaf that was sized without it the registers' clock slew more
        # than doubled. The pin gets a copy of the leaf's buffer instead,
        # beside the pin and fed from the leaf's own input, so it is clocked
        # at the depth of the registers.
        set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_macro_[llength $macro_leaves]"]
        set leaf [odb::dbNet_create $block "clknet_macro_[llength $macro_leaves]"]
        $leaf setSigType CLOCK
        foreach pin [$leaf_driver getITerms] {
            if {[$pin isInputSignal]} {
                [$buffer findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
            } elseif {[$pin isOutputSignal]} {
                [$buffer findITerm [[$pin getMTerm] getName]] connect $leaf
            }
        }
        $iterm connect $leaf
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        lappend macro_leaves $leaf
        set best $leaf
    } else {
        $iterm connect $best
    }
    puts "clock: [[$iterm getInst] getName] on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver"
}

if {[info exists scan_reorder]} {
    source $scan_reorder
}

estimate_parasitics -placement
follow_tree

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement

estimate_parasitics -placement
save_stage cts
