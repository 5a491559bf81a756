# The core period that a session is asked for must be the one that its
# constraints hold: the period of clk in mode func, and the core period that
# the constraints of either mode set. A constraint file that fixes its own
# period would otherwise judge the other grade unseen.
proc core_period_item {name mode asked {scale 1.0}} {
    if {![string is double -strict $asked]} {
        item $name 0 "cannot evaluate: no core period asked ('$asked')"
        return
    }
    set figures {}
    set passed 1
    if {$mode eq "func"} {
        set clock [get_clocks -quiet clk]
        if {$clock eq ""} {
            item $name 0 "cannot evaluate: no clock clk"
            return
        }
        set held [expr {[get_property $clock period] / $scale}]
        lappend figures [format "clk %g ps" $held]
        if {abs($held - $asked) > 0.01} {
            set passed 0
        }
    }
    if {[info exists ::core_period]} {
        lappend figures "core_period $::core_period ps"
        if {![string is double -strict $::core_period] || abs($::core_period - $asked) > 0.01} {
            set passed 0
        }
    }
    if {![llength $figures]} {
        lappend figures "no core period in the constraints of mode $mode"
    }
    item $name $passed "[join $figures {, }]; $asked ps asked"
}

proc asked_period {} {
    return [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : ""}]
}
