source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] core_period.tcl]

set level $env(LEVEL)
set corner $env(CORNER)
set mode $env(MODE)
set side $env(SIDE)
set reports $env(REPORTS)
set table [file join $reports ${level}_${mode}_${corner}_$side.tsv]
file mkdir $reports
file delete $table

proc stop {} {
    finish
}

# port groups, as the constraints of each level set their budgets
set groups(btb_bank) {
    lookups        in  {lk0_* lk1_*}
    training       in  {trn_valid trn_op* trn_pc* trn_type* trn_region* trn_target_lo*}
    control        in  {ctl_*}
    reset          in  {rst_n}
    responses      out {rsp0_* rsp1_*}
    training_done  out {trn_done}
    status         out {sts_sweep}
}
set groups(meander_btb) {
    window         out {win_*}
    front_end      in  {fe_* rst_n}
    training       in  {trn_valid trn_data*}
    training_ready out {trn_ready}
    ahb_inputs     in  {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_rst_n}
    ahb_outputs    out {ahb_hrdata* ahb_hreadyout ahb_hresp}
    scan_in        in  {scan_in*}
    scan_out       out {scan_out*}
}
# libraries and views of the corner and the constraints, as the level's
# settings give them, with the bank's hand-off views for the top
set reader [interp create]
if {[catch {$reader eval [list source flow/levels/$level.tcl]} message]} {
    item inputs 0 "cannot evaluate flow/levels/$level.tcl: $message"
    stop
}
set libraries [concat [$reader eval [list set lib_files($corner)]] [$reader eval [list set macro_lib_files]]]
set lefs [$reader eval [list set lef_files]]
if {[$reader eval {info exists block_lib_files}]} {
    foreach path [$reader eval [list set block_lib_files($corner)]] {
        lappend libraries [file join $env(BLOCK_VIEWS) [file tail $path]]
    }
    foreach path [$reader eval [list set block_lef_files]] {
        lappend lefs [file join $env(BLOCK_VIEWS) [file tail $path]]
    }
}
set design [$reader eval [list set design]]

# a fix of a level keeps its design's ports and file names
if {![info exists groups($design)]} {
    item inputs 0 "no port groups for $design"
    stop
}

# the sign-off run's own copies of the register libraries, whose clock
# gates' arcs carry no condition
set copies $env(SIGNOFF_LIBERTY)
set libraries [lmap path $libraries {
    set copy $copies[file normalize $path]
    expr {[file exists $copy] ? $copy : $path}
}]
set project_sdc [$reader eval [list set sdc_files($mode)]]
interp delete $reader

# the project's constraints, or the hand-off SDC of this grade, mode and
# corner, which reads nothing from the environment
set grade_period $env(GRADE_PERIOD_PS)
set sdc_name [expr {[info exists env(HANDOFF_NAME)] ? $env(HANDOFF_NAME) : $design}]
if {$side eq "project"} {
    set sdc $project_sdc
} else {
    set single [file join $env(HANDOFF_SDC) $sdc_name.$mode.sdc]
    set per_corner [file join $env(HANDOFF_SDC) $sdc_name.$mode.$corner.sdc]
    set found [lmap path [list $single $per_corner] {if {[file exists $path]} {set path} else continue}]
    if {[llength $found] != 1} {
        item inputs 0 "[llength $found] hand-off SDC files for $mode at $corner: [list $single $per_corner]"
        stop
    }
    set sdc [lindex $found 0]
}

set netlist $env(NETLIST)
set spef $env(SPEF)
set missing {}
foreach file [concat $copies $netlist $spef $sdc $libraries $lefs] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
item inputs [expr {[llength $missing] == 0}] \
    [string trim "[llength $missing] missing [lrange $missing 0 3]; $level $mode $corner at $grade_period ps, $sdc"]
if {[llength $missing]} {
    stop
}

# the references that the project's constraints take from the sign-off command's SDC procedures
set file [open $project_sdc]
set references [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} [read $file]]
close $file
set references [lmap {line name} $references {set name}]

# the hand-off SDC must stand without those procedures
if {$side eq "handoff"} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set used [regexp -all -inline -line {^.*(?:at_mean_arrival|mean_clock_arrival|clock_arrival::|clock_tree_built|/opt/signoff|env\().*$} $text]
    item plain [expr {[llength $used] == 0}] [expr {[llength $used] ? "uses those procedures: [lindex $used 0]" : [file tail $sdc]}]
}

# the extracted netlist, the macros and the bank by their Liberty views and
# the constraints with the clock tree built, as the sign-off timing reads them
foreach library $libraries {
    read_liberty $library
}
foreach lef $lefs {
    read_lef $lef
}
read_verilog $netlist
link_design $design
read_spef $spef

set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $sdc]} message]} {
    item constraints 0 "cannot evaluate: $sdc: $message"
    stop
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef
item constraints 1 [file tail $sdc]

# the grade's period, as these constraints hold it
set scale [sta::time_sta_ui 1e-12]
core_period_item period/$corner $mode $grade_period $scale

# the sign-off timing of this mode and corner names its reference pins in
# the constraints as it read them
set signoff_pins {}
if {[file readable $env(SIGNOFF_SDC)]} {
    set file [open $env(SIGNOFF_SDC)]
    foreach {line clock pin} [regexp -all -inline -line -- {-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} [read $file]] {
        dict set signoff_pins $clock $pin 1
    }
    close $file
}

foreach name $references {
    if {![info exists ::$name] || [llength [set ::$name]] != 4} {
        item reference/$name 0 "no reference pin in '[expr {[info exists ::$name] ? [set ::$name] : {}}]'"
        continue
    }
    lassign [set ::$name] - clock - pin
    if {[catch {get_full_name $pin} label]} {
        set label [get_full_name [get_pins $pin]]
    }
    puts "FIGURE reference $name $clock $label"
    if {$side eq "handoff" && ![file readable $env(SIGNOFF_SDC)]} {
        item signoff/$name/$corner 0 "cannot evaluate: no sign-off timing of this grade in $env(SIGNOFF_SDC)"
    } elseif {$side eq "handoff"} {
        set chosen [expr {[dict exists $signoff_pins $clock] ? [dict keys [dict get $signoff_pins $clock]] : {}}]
        item signoff/$name/$corner [expr {$chosen eq [list $label]}] \
            "$label, sign-off's [join [lrange $chosen 0 1] {, }] ([llength $chosen] in $env(SIGNOFF_SDC))"
    }
}

# worst slack of each group, in ps
proc worst {side direction ports} {
    set through [dict get {in -from out -to} $direction]
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 $through $ports]
    if {![llength $ends]} {
        return none
    }
    return [expr {[get_property [lindex $ends 0] slack] / $::scale}]
}

proc figure {value {digits 2}} {
    if {[string is double -strict $value]} {
        return [format %.${digits}f $value]
    }
    return $value
}

set slacks {}
foreach {group direction patterns} $groups($design) {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        item ports/$group 0 "no port matches $patterns"
        continue
    }
    dict set slacks $group [list $direction [worst max $direction $ports] [worst min $direction $ports]]
}

set file [open $table w]
dict for {group figures} $slacks {
    puts $file [join [list $group {*}$figures] \t]
}
close $file

if {$side eq "project"} {
    dict for {group figures} $slacks {
        lassign $figures direction setup hold
        item slack/$group/$corner [expr {$setup ne "none" && $hold ne "none"}] [format "setup %s ps, hold %s ps" \
            [figure $setup 3] [figure $hold 3]]
    }
    stop
}

# against the project's constraints at the same corner
set project_table [file join $reports ${level}_${mode}_${corner}_project.tsv]
if {![file readable $project_table]} {
    item project 0 "no figures of the project's constraints in $project_table"
    stop
}
set project {}
set file [open $project_table]
foreach line [split [read -nonewline $file] \n] {
    lassign [split $line \t] group direction setup hold
    dict set project $group [list $setup $hold]
}
close $file

set limit 0.05
set rows {}
dict for {group figures} $slacks {
    lassign $figures direction setup hold
    if {![dict exists $project $group]} {
        item $group/$corner 0 "no figures of the project's constraints"
        continue
    }
    lassign [dict get $project $group] project_setup project_hold
    set passed 1
    set differences {}
    foreach here [list $setup $hold] there [list $project_setup $project_hold] {
        if {![string is double -strict $here] || ![string is double -strict $there]} {
            set passed 0
            lappend differences -
            continue
        }
        set difference [expr {$here - $there}]
        if {abs($difference) > $limit} {
            set passed 0
        }
        lappend differences [format %+.3f $difference]
    }
    item $group/$corner $passed [format "setup %s against %s ps, hold %s against %s ps" \
        [figure $setup 3] [figure $project_setup 3] [figure $hold 3] [figure $project_hold 3]]
    lappend rows [list $group $direction $project_setup $setup [lindex $differences 0] $project_hold $hold [lindex $differences 1]]
}

puts [format "      %-15s %-3s %9s %9s %8s %9s %9s %8s" group dir "setup prj" "setup sdc" diff "hold prj" "hold sdc" diff]
foreach row $rows {
    lassign $row group direction project_setup setup setup_difference project_hold hold hold_difference
    puts [format "      %-15s %-3s %9s %9s %8s %9s %9s %8s" $group $direction [figure $project_setup] [figure $setup] \
        $setup_difference [figure $project_hold] [figure $hold] $hold_difference]
}
stop
