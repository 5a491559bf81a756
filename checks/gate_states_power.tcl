set here [file dirname [info script]]
source [file join $here common.tcl]

set level $env(LEVEL)
set scope $env(SCOPE)
set folder $env(REPORTS)
file mkdir $folder

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc cannot_evaluate {message} {
    item power 0 "cannot evaluate: $message"
    finish
}

# power in mW of one group of the report, its total or one part
proc group_mw {report group {part total}} {
    set pattern [format {"%s": \{[^\}]*"%s": ([-+0-9.eE]+)} $group $part]
    if {![regexp $pattern $report -> watts]} {
        error "no $group $part power in the report"
    }
    return [expr {1000.0 * $watts}]
}

# libraries and constraints of the flow, at the slow corner, as the idle
# power check reads them
set settings [interp create]
$settings eval {proc unknown args {}}
if {[catch {
    $settings eval [list source [file join $here .. flow levels $level.tcl]]
    set libraries [$settings eval {concat $lib_files(SS) $macro_lib_files}]
    if {[$settings eval {info exists block_lib_files(SS)}]} {
        lappend libraries {*}[$settings eval {set block_lib_files(SS)}]
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_design $env(DESIGN)
    read_sdc [$settings eval {set sdc_files(func)}]
    source [$settings eval {set rc_file}]
    estimate_parasitics -placement
} message]} {
    cannot_evaluate $message
}

# The clocks go, so that a gated clock that stood still in the dump is not
# counted at its clock's period.
delete_clock -all

puts "     measured       $env(MEASURED)"
puts "     design         $env(DESIGN)"
puts "     scope          $scope"
puts "     corner         SS, 0.63 V, 100 C, parasitics estimated from the placement"
puts "     macros         left out; the SRAMs have no measured figure"

foreach span $env(SPANS) {
    set vcd [file join $env(VCD_FOLDER) $span.vcd]
    if {[catch {
        if {![file exists $vcd]} {
            error "no dump $vcd"
        }
        read_vcd -scope $scope $vcd

        report_activity_annotation > $folder/$span.annotation.txt
        set annotation [read_text $folder/$span.annotation.txt]
        set dumped 0
        set pins 0
        foreach {line kind number} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
            incr pins $number
            if {$kind eq "vcd"} {
                incr dumped $number
            }
        }
        if {$pins == 0 || $dumped < 0.95 * $pins} {
            error "$span: the dump gives activity to $dumped of $pins pins, under 95%"
        }

        report_power -format json > $folder/$span.power.json
        set report [read_text $folder/$span.power.json]
        set cells 0.0
        set leakage 0.0
        foreach group {Sequential Combinational Clock} {
            set cells [expr {$cells + [group_mw $report $group]}]
            set leakage [expr {$leakage + [group_mw $report $group leakage]}]
        }
    } message]} {
        cannot_evaluate $message
    }
    puts [format "POWER %s %.4f leakage %.4f" $span $cells $leakage]
}

finish
