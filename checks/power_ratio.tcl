set here [file dirname [info script]]
source [file join $here common.tcl]

set ratio_limit 0.15
set level $env(LEVEL)
set scope $env(SCOPE)
set folder $env(REPORTS)

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# power in mW of one group of the report, its total or one part
proc group_mw {report group {part total}} {
    set pattern [format {"%s": \{[^\}]*"%s": ([-+0-9.eE]+)} $group $part]
    if {![regexp $pattern $report -> watts]} {
        error "no $group $part power in the report"
    }
    return [expr {1000.0 * $watts}]
}

# standard-cell power of one span; macros are left out
proc span_mw {span vcd} {
    global scope folder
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
    puts [format "     %-14s %.3f mW standard cells, %.3f mW of it leakage, %.3f mW macros left out (%s)" \
        $span $cells $leakage [group_mw $report Macro] [file tail $vcd]]
    return [list $cells $leakage]
}

# The workload ran at this core period, and each SRAM counts 3 mW at the
# mission's full access rate of 1.175 GHz, scaled with the clock.
set period_ps [expr {[info exists env(PERIOD_PS)] ? $env(PERIOD_PS) : ""}]
if {![string is double -strict $period_ps] || $period_ps <= 0} {
    item idle_power_ratio 0 "cannot evaluate: no core period of the workload in PERIOD_PS ('$period_ps')"
    finish
}
set sram_mw [expr {3.0 * 851.0 / $period_ps}]

# libraries and constraints of the flow, at the slow corner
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
    set block [read_design $env(DESIGN)]
    read_sdc [$settings eval {set sdc_files(func)}]
    source [$settings eval {set rc_file}]
    estimate_parasitics -placement
    set slew_limit [expr {2.0 * [$settings eval {set clock_max_slew}]}]
} message]} {
    item idle_power_ratio 0 "cannot evaluate: $message"
    finish
}

# A defined clock gives every pin of its network the clock's own period,
# whatever the dump shows, so a gated clock that stood still would count as
# running. The clocks go, and the dump gives the clock pins their activity.
delete_clock -all

# without its tree a clock net has one driver for hundreds of registers,
# whose slew prices their clock pins far above any real load
set clock_slew 0.0
foreach pin [get_pins -hierarchical * -filter is_register_clock] {
    set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}

puts "     measured       $env(MEASURED)"
puts "     scope          $scope"
puts [format "     period         %g ps, %.3f GHz, the workload's clock" $period_ps [expr {1000.0 / $period_ps}]]
puts "     corner         SS, 0.63 V, 100 C, parasitics estimated from the placement"
puts "     clock          activity from the dump; the clock port's own net is driven from outside and carries no power here"
if {[catch {
    lassign [span_mw full $env(FULL_VCD)] full full_leakage
    lassign [span_mw idle $env(IDLE_VCD)] idle idle_leakage
} message]} {
    item idle_power_ratio 0 "cannot evaluate: $message"
    finish
}
if {$full <= 0.0} {
    item idle_power_ratio 0 "cannot evaluate: full load reads $full mW"
    finish
}

item clock_tree [expr {$clock_slew > 0.0 && $clock_slew <= $slew_limit}] \
    [format "%.0f ps of slew at most at a register clock pin (limit %.0f ps, twice the tree's target)" \
    $clock_slew $slew_limit]

# The limit holds for the whole block. The top's own ratio is only a
# figure, because its idle power is set against its share of full load.
set ratio [expr {$idle / $full}]
set ratio_text [format "%.4f, idle %.3f mW of full %.3f mW, standard cells" $ratio $idle $full]
if {[info exists env(WHOLE_ONLY)]} {
    puts "     ratio          $ratio_text, judged with the banks by checks-power"
} else {
    item idle_power_ratio [expr {$ratio <= $ratio_limit}] [format "%s (limit %.2f)" $ratio_text $ratio_limit]
}

set srams 0
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        incr srams
    }
}
puts [format "     SRAM estimate  %d x %.1f mW = %.1f mW at full access rate, not in the ratio" \
    $srams $sram_mw [expr {$srams * $sram_mw}]]
puts [format "FIGURE idle_power_ratio %.4f" $ratio]
puts [format "FIGURE full_power_mw %.3f" $full]
puts [format "FIGURE idle_power_mw %.3f" $idle]
puts [format "FIGURE full_leakage_mw %.3f" $full_leakage]
puts [format "FIGURE idle_leakage_mw %.3f" $idle_leakage]

finish
