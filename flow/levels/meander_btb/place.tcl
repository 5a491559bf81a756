set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# settings of the place and route tool for this level
source tools/meander_btb_layout.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# at the end of this stage. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Fixes a cell on the nearest free sites of the row nearest to a point, in
# database units, and returns the distance from the point to its centre.
proc fix_near {block inst x y} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x - $width || [$box xMax] < $x + $width} {
            continue
        }
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    set row_box [$best getBBox]
    set site [[$best getSite] getWidth]
    set bottom [$row_box yMin]
    set left [expr {[$row_box xMin] + (($x - $width / 2 - [$row_box xMin]) / $site) * $site}]
    set step 0
    while {[overlaps $block [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]]} {
        incr step
        set left [expr {$left + ($step % 2 ? $step : -$step) * $site}]
    }
    $inst setOrient [$best getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus LOCKED
    expr {abs($left + $width / 2 - $x) + abs($bottom + $height / 2 - $y)}
}

proc overlaps {block box} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set other [$inst getBBox]
        if {[$other xMin] < [lindex $box 2] && [$other xMax] > [lindex $box 0]
            && [$other yMin] < [lindex $box 3] && [$other yMax] > [lindex $box 1]} {
            return 1
        }
    }
    return 0
}

# bank clock gates
# Each bank's clock gate is fixed in the band beside the bank's clock pin, so
# that the gated clock runs no further than the gate and the enable path ends
# at a known place.
set bank_gates {}
foreach index {0 1 2 3} {
    set pin [[$block findInst u_bank$index] findITerm clk]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "the clock of u_bank$index comes from no clock gate"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set distance [fix_near $block $gate $pin_x $pin_y]
    dict set bank_gates $index [$gate getName]
    puts [format "clock gate: %s for u_bank%d, %.1f um from the pin" [$gate getName] $index [expr {double($distance) / $dbu}]]
}

# early term registers
# Each bank gate's early term is a register of its own, fixed beside the
# gate, so that its path to the gate's enable is short and its long wire
# from the fe_ready and fe_redirect_valid pins ends at a register on the
# balanced tree.
dict for {index name} $bank_gates {
    set gate [$block findInst $name]
    set register ""
    foreach inst [$block getInsts] {
        if {[string match "u_xbar.ready_gate\\\[$index\\\]*" [string map {\\ {}} [$inst getName]]]} {
            set register $inst
        }
    }
    if {$register eq ""} {
        error "no early term register for u_bank$index"
    }
    set box [$gate getBBox]
    set distance [fix_near $block $register [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts [format "early term: %s beside %s, %.1f um from it" [$register getName] $name [expr {double($distance) / $dbu}]]
}

# core reset register
# rst_n enters at the west edge, and the register that samples it also drives
# trn_ready at the east edge, within the 361 ps that the training budget
# leaves of the cycle. The register is fixed in the middle of the band, which
# halves that wire. The path from rst_n to the register has 401 ps.
set reset_register ""
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
        set reset_register [$iterm getInst]
    }
}
if {$reset_register eq ""} {
    error "rst_n drives no register"
}
set die [$block getDieArea]
set band_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set band_top [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] yMax }]]
set band_middle [expr {($band_bottom + $band_top) / 2}]
fix_near $block $reset_register [expr {([$die xMin] + [$die xMax]) / 2}] $band_middle
puts "reset register: [$reset_register getName] fixed in the middle of the band"

# bank insertion delay
# Until the tree is built, each bank clock pin and the clock pin of its gate
# are taken to be reached the bank's insertion delay ahead of the top's
# registers, as the tree will build them, so that the view's arcs, which count
# from the bank's clock pin, and the gate's enable are timed as they will be.
set view [open [lindex $::block_lib_files($::flow_corner) 0]]
set text [read $view]
close $view
if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{[^\}]*values\s*\(\s*"\s*([0-9.eE+-]+)} $text -> insertion]} {
    error "the bank view gives no insertion delay"
}
dict for {index gate} $bank_gates {
    set_clock_latency -clock clk [expr {-$insertion}] [get_pins [list u_bank$index/clk $gate/CLK]]
}
puts "bank insertion: $insertion ps ahead of the registers until the tree is built"
