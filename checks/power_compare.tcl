set here [file dirname [info script]]
source [file join $here common.tcl]

set level $env(LEVEL)
set corner $env(CORNER)
set folder $env(REPORTS)
file mkdir $folder

proc part_mw {parts group part} {
    if {[dict exists $parts $group $part]} {
        return [dict get $parts $group $part]
    }
    return 0.0
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# libraries, constraints and parasitics as the case asks
set settings [interp create]
$settings eval {proc unknown args {}}
$settings eval [list source [file join $here .. flow levels $level.tcl]]
set libraries [$settings eval [list set lib_files($corner)]]
lappend libraries {*}[$settings eval {set macro_lib_files}]
if {[$settings eval [list info exists block_lib_files($corner)]]} {
    lappend libraries {*}[$settings eval [list set block_lib_files($corner)]]
}
foreach library $libraries {
    read_liberty $library
}
set block [read_design $env(DESIGN)]
read_sdc [$settings eval {set sdc_files(func)}]

if {$env(SPEF) ne ""} {
    read_spef $env(SPEF)
    set parasitics "extracted ([file tail $env(SPEF)])"
} else {
    source [$settings eval {set rc_file}]
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# groups as the command forms them: registers, cells that drive a clock,
# macros, and the rest
set group_of {}
foreach inst [all_registers -cells] {
    dict set group_of [get_full_name $inst] sequential
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        dict set group_of [get_full_name [$pin instance]] clock
    }
}

# A kept clock prices its ungated network at the clock's period, even
# where the dump shows that clock stopped. Gated branches take the dump's
# activity either way.
if {$env(CLOCKS) eq "deleted"} {
    delete_clock -all
} else {
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
}

read_vcd -scope $env(SCOPE) $env(VCD)

report_activity_annotation > $folder/annotation.txt
set annotation [read_text $folder/annotation.txt]
set pins 0
set dumped 0
foreach {line kind number} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
    incr pins $number
    if {$kind eq "vcd"} {
        incr dumped $number
    }
}

if {$pins == 0 || $dumped < 0.95 * $pins} {
    puts "the dump gives activity to $dumped of $pins pins, under 95%"
    exit 1
}
set clock_pins [get_pins -hierarchical * -filter is_register_clock]

report_power -digits 6 -format json > $folder/power.json
report_power -digits 6 > $folder/power.txt
set parts {}
set table [open $folder/instances.tsv w]
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    if {[string match fakeram* $cell] || $cell eq "btb_bank"} {
        set group macro
    } elseif {[dict exists $group_of $name]} {
        set group [dict get $group_of $name]
    } else {
        set group combinational
    }
    set watts [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list $name $cell $group {*}$watts] \t]
    foreach part {internal switching leakage total} value $watts {
        dict set parts $group $part [expr {[part_mw $parts $group $part] + 1000.0 * $value}]
    }
}
close $table

puts "     level          $level"
puts "     corner         $corner"
puts "     parasitics     $parasitics"
puts "     clocks         $env(CLOCKS)"
puts "     dump           $env(VCD)"
puts [format "     annotated      %d of %d pins from the dump (%.1f%%), %d register clock pins" \
    $dumped $pins [expr {100.0 * $dumped / max($pins, 1)}] [llength $clock_pins]]

foreach group {clock sequential combinational macro} {
    set values {}
    foreach part {internal switching leakage total} {
        lappend values [part_mw $parts $group $part]
    }
    puts [format "     %-14s internal %8.3f switching %8.3f leakage %8.3f total %8.3f mW" $group {*}$values]
}
set cells {}
foreach part {internal switching leakage total} {
    set sum 0.0
    foreach group {clock sequential combinational} {
        set sum [expr {$sum + [part_mw $parts $group $part]}]
    }
    lappend cells $sum
}
puts [format "     %-14s internal %8.3f switching %8.3f leakage %8.3f total %8.3f mW" "standard cells" {*}$cells]
puts [format "FIGURE cells_mw %.4f" [lindex $cells 3]]
exit 0
