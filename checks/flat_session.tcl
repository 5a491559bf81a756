source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] core_period.tcl]

set started [clock milliseconds]
set mode $env(MODE)
set corner $env(CORNER)
set bank_out $env(BANK_OUT)
set top_out $env(TOP_OUT)
set reports $env(REPORTS)
set grade_period [expr {[info exists env(CLK_PERIOD_PS)] ? $env(CLK_PERIOD_PS) : "unset"}]
set run $mode/$corner/$grade_period
set prefix [file join $reports ${mode}_$corner]
file mkdir $reports

proc seconds {} {
    return [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc stop {} {
    puts [format "FIGURE seconds_%s_%s_%s %s" $::mode $::corner $::grade_period [seconds]]
    finish
}

# level settings
# Each level's settings file is read in an interpreter of its own, and only
# its library and constraint lists are taken. The top's file also looks for
# the bank's partition view, which a flat run does not need.
proc level_settings {level} {
    set reader [interp create]
    catch {$reader eval [list source flow/levels/$level.tcl]}
    set settings {}
    foreach name [list lib_files($::corner) macro_lib_files sdc_files($::mode)] {
        if {![$reader eval [list info exists $name]]} {
            interp delete $reader
            error "flow/levels/$level.tcl sets no $name"
        }
        dict set settings [lindex [split $name (] 0] [$reader eval [list set $name]]
    }
    interp delete $reader
    return $settings
}

if {[catch {
    set bank_settings [level_settings btb_bank]
    set top_settings [level_settings meander_btb]
} message]} {
    item inputs 0 "cannot evaluate: $message"
    stop
}
set sdc [dict get $top_settings sdc_files]
if {[info exists env(SDC)] && $env(SDC) ne ""} {
    set sdc $env(SDC)
}
set bank_sdc [dict get $bank_settings sdc_files]

# inputs
set bank_netlist $bank_out/layout/final.v
set bank_spef $bank_out/parasitics/$corner.spef
set top_netlist $top_out/layout/final.v
set top_spef $top_out/parasitics/$corner.spef
# the SRAM views are in ns, so they come after the cells, which set the units
set libraries [concat \
    [lsort -unique [concat [dict get $bank_settings lib_files] [dict get $top_settings lib_files]]] \
    [lsort -unique [concat [dict get $bank_settings macro_lib_files] [dict get $top_settings macro_lib_files]]]]
set missing {}
foreach file [concat $bank_netlist $bank_spef $top_netlist $top_spef $sdc $bank_sdc $libraries $env(LEFS)] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
item inputs [expr {[llength $missing] == 0}] \
    "[string trim "[llength $missing] missing [lrange $missing 0 3]"]; bank $bank_out, top $top_out, corner $corner, $grade_period ps"
if {[llength $missing]} {
    stop
}

# one corner a session, so that no delay mixes corners
foreach library $libraries {
    read_liberty $library
}
read_kit_lefs
read_verilog $bank_netlist
read_verilog $top_netlist
link_design -hier meander_btb

# bank copies
# Linking keeps each copy as a module of its own (btb_bank, btb_bank_u_bank1
# and so on).
set banks {}
set strangers {}
foreach cell [get_cells -filter {is_hierarchical == 1} *] {
    set name [get_full_name $cell]
    if {[regexp "^btb_bank(_$name)?\$" [get_property $cell ref_name]]} {
        lappend banks $name
    } else {
        lappend strangers $name
    }
}
set unmodelled 0
foreach cell [get_cells -hierarchical -filter {is_hierarchical == 0} *] {
    if {[get_property $cell liberty_cell] ni {"" NULL}} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter {direction == output}]]} {
        incr unmodelled
    }
}
item link [expr {[llength $banks] > 0 && [llength $strangers] == 0 && $unmodelled == 0}] \
    "bank copies [join $banks {, }]; [llength $strangers] other modules; $unmodelled cells with outputs and no timing view"

proc read_parasitics {} {
    read_spef $::top_spef
    foreach bank $::banks {
        read_spef -path $bank $::bank_spef
    }
}
read_parasitics

# A driver that has no parasitics is only allowed where its net reaches no
# load, such as an unused full-adder output or an input buffer that stitching
# left without loads.
evaluate parasitics {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "cannot read report_parasitic_annotation"
    }
    set loaded {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            error "unannotated driver $name is no pin or port"
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter {direction == input}]
        set ports [get_ports -quiet -of_objects $net -filter {direction == output}]
        if {[llength $loads] + [llength $ports] > 0} {
            lappend loaded $name
        }
    }
    set file [open $::prefix.unannotated.txt w]
    puts $file $text
    close $file
    set figure [string trim "[llength $loaded] loaded drivers without parasitics [lrange $loaded 0 3]"]
    append figure ", $partial in part; $unannotated drivers in all, the others without loads"
    list [expr {[llength $loaded] == 0 && $partial == 0}] $figure
}

# constraints
# The top's constraints name bank pins that are leaf pins where the bank is
# a macro. Flat, they are hierarchical pins at which no path ends, so an
# exception to or from such a pin is applied through it instead.
namespace eval flat {
    variable translated {}
    variable left_out {}
    variable unmatched {}
    variable exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay}
    variable queries {get_pins get_ports get_cells get_nets get_clocks get_lib_cells}
}

proc flat::hierarchical_pins {objects command} {
    set hierarchical 0
    set leaf 0
    foreach object $objects {
        if {[catch {get_property $object is_hierarchical} value] || [catch {get_property $object is_port}]} {
            incr leaf
        } elseif {$value} {
            incr hierarchical
        } else {
            incr leaf
        }
    }
    if {$hierarchical && $leaf} {
        error "$command mixes hierarchical pins with other objects"
    }
    return [expr {$hierarchical > 0}]
}

proc flat::exception {command args} {
    variable translated
    set kept {}
    set ahead {}
    set throughs {}
    set behind {}
    for {set at 0} {$at < [llength $args]} {incr at} {
        set word [lindex $args $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge side]} {
            set objects [lindex $args [incr at]]
            if {$side eq "through"} {
                lappend throughs $word $objects
            } elseif {[hierarchical_pins $objects $command]} {
                lappend translated "$command $word [llength $objects] hierarchical pins, taken as -${edge}through"
                if {$side eq "from"} {
                    lappend ahead -${edge}through $objects
                } else {
                    lappend behind -${edge}through $objects
                }
            } else {
                lappend kept $word $objects
            }
        } elseif {$word eq "-comment"} {
            lappend kept $word [lindex $args [incr at]]
        } else {
            lappend kept $word
        }
    }
    # A minimum delay through bank pins stands for the bank's budget in the
    # top's own analysis. Flat, the bank's paths are there, so it is left out
    # and the partition budget report reads the shares instead.
    if {$command eq "set_min_delay"} {
        foreach {word objects} $throughs {
            if {[hierarchical_pins $objects $command]} {
                variable left_out
                lappend left_out "$command $word [llength $objects] hierarchical pins, a budget of the top's own analysis"
                return
            }
        }
    }
    uplevel 1 [list ::flat::real_$command {*}$kept {*}$ahead {*}$throughs {*}$behind]
}

proc flat::query {command args} {
    variable unmatched
    set found [uplevel 1 [list ::flat::real_$command {*}$args]]
    if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
        lappend unmatched "$command $args"
    }
    return $found
}

proc flat::wrap {} {
    foreach command [concat $flat::exceptions $flat::queries] {
        rename ::$command ::flat::real_$command
    }
    foreach command $flat::exceptions {
        interp alias {} ::$command {} ::flat::exception $command
    }
    foreach command $flat::queries {
        interp alias {} ::$command {} ::flat::query $command
    }
}

proc flat::unwrap {} {
    foreach command [concat $flat::exceptions $flat::queries] {
        interp alias {} ::$command {}
        rename ::flat::real_$command ::$command
    }
}

# The port budgets count from the register nearest the mean clock arrival
# once the tree is built, as at sign-off. The parasitics are read by then, or
# that register would be chosen by the cells' delays alone.
set ::clock_tree_built 1
flat::wrap
set sdc_status [catch {uplevel #0 [list source $sdc]} sdc_message]
flat::unwrap
if {$sdc_status} {
    item constraints 0 "cannot evaluate: $sdc: $sdc_message"
    stop
}

# The bank's SRAMs have a typical view only, and the bank's constraints
# derate them. The top's constraints know only the region SRAM.
set bank_derates {}
set file [open $bank_sdc]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
        lappend bank_derates [string trim $line]
    }
}
close $file
foreach line $bank_derates {
    uplevel #0 $line
}

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

set file [open $prefix.constraints.txt w]
puts $file "constraints $sdc with ::clock_tree_built 1"
foreach line $bank_derates {
    puts $file "from $bank_sdc: $line"
}
foreach line $flat::translated {
    puts $file "translated: $line"
}
foreach line $flat::left_out {
    puts $file "left out: $line"
}
foreach line $flat::unmatched {
    puts $file "matched nothing: $line"
}
foreach {name words} [list core $core fabric $fabric] {
    set reference [lsearch -exact $words -reference_pin]
    if {$reference >= 0} {
        set pin [lindex $words $reference+1]
        puts $file "$name port delays from [get_full_name $pin]"
    } else {
        puts $file "$name port delays from the clock edge: $words"
    }
}
close $file
item constraints [expr {[llength $flat::unmatched] == 0 && [llength $bank_derates] > 0}] \
    [string trim "[file tail $sdc], [llength $flat::translated] exceptions on bank pins taken through them,\
    [llength $flat::left_out] budget minimums on bank pins left out,\
    [llength $bank_derates] bank SRAM derates, [llength $flat::unmatched] queries matched nothing [lrange $flat::unmatched 0 1]"]
core_period_item period $mode [asked_period]
