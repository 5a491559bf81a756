source [file join [file dirname [info script]] common.tcl]

set slvt_limit_pct 32.0

if {[catch {read_design $env(DESIGN)} block]} {
    item slvt_share 0 "cannot evaluate: $block"
    finish
}

# taps, fill and decap are not counted
set counts [dict create SL 0 L 0 R 0 SRAM 0]
set cells 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_class $master] in {macro physical}} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> flavor]} {
        dict incr counts $flavor
    } else {
        lappend unknown [$master getName]
    }
}

if {$cells == 0} {
    item slvt_share 0 "cannot evaluate: no standard cells in $env(DESIGN)"
    finish
}

proc share {flavor} {
    return [expr {100.0 * [dict get $::counts $flavor] / $::cells}]
}

set slvt [share SL]
set figure [format "SLVT %.1f%% of %d cells of %s (limit %.0f%%), LVT %.1f%%, RVT %.1f%%" \
    $slvt $cells $env(LEVEL) $slvt_limit_pct [share L] [share R]]
if {[dict get $counts SRAM] > 0} {
    append figure [format ", SRAM flavor %.1f%%" [share SRAM]]
}
item slvt_share [expr {$slvt <= $slvt_limit_pct}] $figure
item vt_known [expr {[llength $unknown] == 0}] \
    "[llength $unknown] cells of no known flavor [lrange [lsort -unique $unknown] 0 4]"
foreach {flavor name} {R rvt L lvt SL slvt} {
    puts [format "FIGURE %s_share_pct %.2f" $name [share $flavor]]
    puts [format "FIGURE %s_cells %d" $name [dict get $counts $flavor]]
}

finish
