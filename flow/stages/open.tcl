set build $::env(BUILD)

# options of every hold repair, which a level may add to
if {![info exists hold_repair_options]} {
    set hold_repair_options {}
}
file mkdir $build/reports
set_thread_count $::env(THREADS)

# setup is repaired at the slow corner and hold at both
proc read_libraries {{corners {}}} {
    global lib_files macro_lib_files block_lib_files flow_corners
    if {![llength $corners]} {
        set corners $flow_corners
    }
    define_corners {*}$corners
    foreach corner $corners {
        set files [concat $lib_files($corner) $macro_lib_files]
        if {[info exists block_lib_files($corner)]} {
            lappend files {*}$block_lib_files($corner)
        }
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
}

proc read_constraints {} {
    global sdc_files rc_file dont_use
    read_sdc $sdc_files(func)
    source $rc_file
    set_dont_use $dont_use
}

proc open_stage {previous} {
    global build
    read_libraries
    read_db $build/$previous.odb
    set ::clock_tree_built 0
    read_constraints
    set_layers
}

# Behind the tree the port delays count from the register nearest the mean
# clock arrival, which the constraints look for once clock_tree_built is set.
# The wires must be estimated by then, or the register is chosen by the
# cells' delays alone. A session can take the constraints this way once.
proc follow_tree {} {
    global sdc_files
    set ::clock_tree_built 1
    read_sdc $sdc_files(func)
    set_propagated_clock [all_clocks]

    # A level may repair its inputs' hold with more in hand than the margin.
    # A minimum delay on a path takes that much more hold slack.
    if {[info exists ::input_hold_in_hand]} {
        set_min_delay $::input_hold_in_hand -from [all_inputs -no_clocks]
    }
}

# a level's own step for a stage, where it has one
proc level_step {stage} {
    set file flow/levels/$::env(LEVEL)/$stage.tcl
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}

proc set_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc report_stage {stage} {
    global build
    set report $build/reports/$stage.txt
    report_worst_slack -max -digits 1 > $report
    report_tns -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_design_area >> $report
    report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
    report_checks -path_delay max -digits 1 -fields {slew cap fanout} > $build/reports/$stage.paths.txt
    report_checks -path_delay min -digits 1 >> $build/reports/$stage.paths.txt
    report_layout $stage $report
}

# supply pins on no net, illegal cells and unrouted nets
proc report_layout {stage report} {
    global build
    set block [ord::get_db_block]
    set file [open $report a]

    foreach net {VDD VSS} {
        set unconnected($net) 0
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                incr unconnected($expected)
            }
        }
    }
    foreach net {VDD VSS} {
        puts $file "supply $net unconnected $unconnected($net)"
    }

    if {$stage ni {floorplan pdn}} {
        set faults 0
        set list $build/reports/${stage}_placement.rpt
        if {[catch {check_placement -verbose -report_file $list}]} {
            set faults [llength [lsearch -all [split [read [open $list]] \n] "*violation*"]]
            if {$faults == 0} {
                set faults 1
            }
        }
        puts $file "placement faults $faults"
    }

    # a signal net with two or more pins and no wire is unrouted
    if {$stage in {route finish eco}} {
        set unrouted 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
                continue
            }
            set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
            if {$pins >= 2 && [$net getWire] eq "NULL"} {
                incr unrouted
            }
        }
        puts $file "wiring faults $unrouted"
    }
    close $file
}

proc save_stage {stage} {
    global build
    # cells that the tree and repair add get their supply pins here
    if {$stage ne "floorplan"} {
        global_connect
    }
    write_db $build/$stage.odb
    write_def $build/$stage.def
    report_stage $stage
}

# the pins of every signal net, to find the nets that an edit touched
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# nets whose pins changed, moved or were resized lose their wires
proc unroute_changed {before} {
    set changed 0
    set block [ord::get_db_block]
    dict for {name pins} [net_shapes] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    return $changed
}
