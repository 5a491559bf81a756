# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 join M5 and M6 straps in the band. M7 straps run over
# the whole die and land on the banks' M6 straps. M8 and M9 carry power only
# and are fed at the bumps; the grid needs no pins, but the straps that end
# at the die's edges are supply pins of the top's view all the same. The current
# of a bank spreads from bumps 50 um apart through metal of 0.4 ohm a square,
# so the M8 straps are as wide as M8 allows (2 um), 6.4 um apart. The M8
# straps end at the die's west and east edges, where they are supply pins of
# the top's view, so their width, pitch and offset are those of the pins of
# release 1.1 and stay so. A bank draws 49.2 mW at 1.25 GHz where it drew
# 46.2 mW at 1.175 GHz, so the M9 straps, which have no pin, are 2.6 um wide
# every 7.2 um where they were 2.2 um every 6.4 um, and the M7 straps over
# the banks stand twice as dense (below). The banks' M6 pin straps are only
# 0.288 um wide, so M7 straps of each rail cross them every 5.4 um, as wide
# as the rule deck allows (0.608 um: at most 0.64 um, and no even multiple
# of 32 nm), and placed so that the middles of the banks lie between a VDD
# and a VSS strap. With
# 0.544 um M7 straps every 10.8 um and 1.6 um on M8 and M9 the drop at the
# banks' centres was 3.9%, and 2.55% with the wider M8 and M9 alone.
# M6 straps are kept sparse, because M6 carries most of the wires along the
# band. They are laid out from the middle of the band, which leaves 3.5 um
# between each edge of the band and its nearest M6 strap. A strap along an edge would take the
# M6 tracks that the wires to the bank pins need to leave their pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set band_bottom [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
set band_top [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] yMax }]]
set band_middle [expr {($band_bottom + $band_top) / 2.0 / $dbu}]
set m6_offset [expr {fmod($band_middle, 10.8)}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.608 -pitch 5.4 -offset 0.64
set m8_pitch 6.4
set m9_width 2.6
set m9_pitch 7.2
set m9_offset 1.6
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch $m8_pitch -offset 1.6
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset

# The default via arrays between M6 and M7 and between M8 and M9 break the
# rule deck's cut spacing, so their cut pitches are given.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks
# Each bank's supply pins are its M6 straps, joined to the M7 straps above.
# The top routes no signal on M7 over a bank, so the M7 straps there stand
# twice as dense as in the band, VDD and VSS 1.35 um apart, which halves
# the resistance from M8 down to the bank's pins.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells btb_bank -halo 0 -starts_with GROUND
add_pdn_stripe -grid banks -layer M7 -width 0.608 -pitch 2.7 -offset 1.75
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8} -cut_pitch 0.078

# The banks stand in the die's corners, so the banks' grid would run its M7
# straps to the die's south and north edges, where they would become supply
# pins that the view of release 1.1 does not have. After the grid is made,
# each M7 strap that reaches one of those edges ends at the outer edge of
# its last via instead, as the straps of the core grid do.
proc trim_grid {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set bottom [$die yMin]
    set top [$die yMax]
    set layer [[$block getTech] findLayer M7]
    set trimmed 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        foreach wire [$net getSWires] {
            set boxes [$wire getWires]
            set changes {}
            foreach box $boxes {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                set low [$box yMin]
                set high [$box yMax]
                if {$low != $bottom && $high != $top} {
                    continue
                }
                set via_low {}
                set via_high {}
                foreach via $boxes {
                    if {![$via isVia] || [$via xMax] <= [$box xMin] || [$via xMin] >= [$box xMax] \
                        || [$via yMax] <= $low || [$via yMin] >= $high} {
                        continue
                    }
                    lappend via_low [$via yMin]
                    lappend via_high [$via yMax]
                }
                if {![llength $via_low]} {
                    error "the $net_name M7 strap at x [$box xMin] reaches the die's edge and has no via"
                }
                if {$low == $bottom} {
                    set low [tcl::mathfunc::min {*}$via_low]
                }
                if {$high == $top} {
                    set high [tcl::mathfunc::max {*}$via_high]
                }
                if {$low == $bottom || $high == $top} {
                    error "the $net_name M7 strap at x [$box xMin] has a via at the die's edge"
                }
                lappend changes [list $box $low $high]
            }
            foreach change $changes {
                lassign $change box low high
                odb::dbSBox_create $wire $layer [$box xMin] $low [$box xMax] $high [$box getWireShapeType]
                odb::dbSBox_destroy $box
                incr trimmed
            }
        }
    }
    # pdngen made a supply pin shape of each strap's end at the edge; those go too
    set pins 0
    foreach net_name {VDD VSS} {
        foreach term [[$block findNet $net_name] getBTerms] {
            foreach pin [$term getBPins] {
                foreach box [$pin getBoxes] {
                    if {[$box getTechLayer] eq $layer && ([$box yMin] == $bottom || [$box yMax] == $top)} {
                        odb::dbBox_destroy $box
                        incr pins
                    }
                }
            }
        }
    }
    puts "trim_grid: $trimmed M7 straps end at their last via short of the die's south and north edges, $pins pin shapes on M7 removed"
}

# region SRAMs
# Their supply pins are M4 bars. The core grid would pass only one M5 strap
# of a rail over each, so the SRAMs get M5 straps of their own, four of each
# rail, joined to the bars. Each SRAM draws its 3 mW in 9 by 42 um, and over
# the sparse M6 and M7 of the core grid it dropped 2.2% at sign-off, so M6
# straps at twice the core's density and M7 straps over the SRAM itself carry
# that current down from M8.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_256x34 -halo 1.0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid srams -layer M6 -width 0.288 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid srams -layer M7 -width 0.544 -pitch 4.32 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8} -cut_pitch 0.078

# bump sites
# Each rail has a bump every 50 um in both directions, and the VSS columns sit
# halfway between the VDD columns, so that both arrays are centred on the die.
# The sites are written as grid sources, one file a rail at the slow corner's
# supply, and as points every 2 um along each M9 strap of the rail under a
# 16 um pad, since the pad joins each strap over its whole width. One point
# a strap read 0.5% more drop.
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set bump_pitch 50.0
set pad_width 16.0
set columns [expr {2 * int(($die_width - $pad_width + $bump_pitch / 2) / $bump_pitch)}]
set rows [expr {int(($die_height - $pad_width) / $bump_pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch / 2) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set strap_x(VDD) $m9_offset
set strap_x(VSS) [expr {$m9_offset + $m9_pitch / 2}]
set volts(VDD) 0.63
set volts(VSS) 0.0
set points [open $build/reports/bump_sites.txt w]
puts $points "# net layer x_um y_um, points every 2 um on each M9 strap under a $pad_width um pad"
foreach net {VDD VSS} {
    set sources($net) [open $build/reports/bumps_$net.vsrc w]
}
for {set column 0} {$column < $columns} {incr column} {
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch / 2}]
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$first_y + $row * $bump_pitch}]
        puts $sources($net) [format "%.3f, %.3f, %.1f, %.2f" $x $y $pad_width $volts($net)]
        for {set strap $strap_x($net)} {$strap < $die_width} {set strap [expr {$strap + $m9_pitch}]} {
            if {abs($strap - $x) > $pad_width / 2} {
                continue
            }
            for {set offset -7.0} {$offset <= 7.0} {set offset [expr {$offset + 2.0}]} {
                puts $points [format "%s M9 %.3f %.3f" $net $strap [expr {$y + $offset}]]
            }
        }
    }
}
close $points
foreach net {VDD VSS} {
    close $sources($net)
}
puts "bumps: $columns columns by $rows rows, from ([format %.1f $first_x], [format %.1f $first_y]) um"
