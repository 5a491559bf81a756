source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] core_period.tcl]

set level $env(LEVEL)
set mode $env(MODE)
set corner $env(CORNER)
set level_out $env(LEVEL_OUT)
set reports $env(REPORTS)
set prefix [file join $reports ${level}_${mode}_$corner]
file mkdir $reports

proc stop {} {
    finish
}

# level settings, read as the flat session reads them, with the bank's
# timing view for the top
set reader [interp create]
if {[catch {$reader eval [list source flow/levels/$level.tcl]} message]} {
    item inputs 0 "cannot evaluate flow/levels/$level.tcl: $message"
    stop
}
set libraries [concat [$reader eval [list set lib_files($corner)]] [$reader eval [list set macro_lib_files]]]
if {[$reader eval {info exists block_lib_files}]} {
    lappend libraries {*}[$reader eval [list set block_lib_files($corner)]]
}
set sdc [$reader eval [list set sdc_files($mode)]]
interp delete $reader

set netlist $level_out/layout/final.v
set spef $level_out/parasitics/$corner.spef
set missing {}
foreach file [concat $netlist $spef $sdc $libraries] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
item inputs [expr {[llength $missing] == 0}] \
    [string trim "[llength $missing] missing [lrange $missing 0 3]; $level from $level_out, corner $corner,\
    [expr {[info exists env(CLK_PERIOD_PS)] ? $env(CLK_PERIOD_PS) : "unset"}] ps"]
if {[llength $missing]} {
    stop
}

foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $level
read_spef $spef

# port budgets count from the register nearest the mean clock arrival, as
# at sign-off, so the tree is taken as built before the constraints
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $sdc]} message]} {
    item constraints 0 "cannot evaluate: $sdc: $message"
    stop
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
item constraints 1 [file tail $sdc]
core_period_item period $mode [asked_period]
