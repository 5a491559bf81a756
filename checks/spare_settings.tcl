set settings [lindex $argv 0]
set known {spare_grid spare_pitch spare_regions spare_unit_groups spare_units spare_tie spare_members spare_row_width
    spare_clearance}
set assigned [dict create]
set given [dict create]

# Every command of the settings, or of a file that they source, that names a
# spare must be a plain set of one known spare setting, made once. Any other
# such command would change the spares without the check reading it.
proc scan_file {path} {
    dict set ::given [file normalize $path] $path
    set file [open $path]
    set text [read $file]
    close $file
    set command ""
    set number 0
    set read 0
    foreach line [split $text \n] {
        incr number
        if {$command eq ""} {
            set start $number
        }
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        set trimmed [string trim $command]
        set command ""
        if {$trimmed eq "" || [string index $trimmed 0] eq "#" || ![regexp -nocase {spare} $trimmed]} {
            continue
        }
        set first [lindex [split $trimmed \n] 0]
        if {[catch {llength $trimmed} words] || $words != 3 || [lindex $trimmed 0] ne "set"
                || [lindex $trimmed 1] ni $::known} {
            puts "unread $path:$start $first"
            continue
        }
        set name [lindex $trimmed 1]
        if {[dict exists $::assigned $name]} {
            puts "unread $path:$start $first (sets $name again after line [dict get $::assigned $name])"
            continue
        }
        dict set ::assigned $name $start
        incr read
    }
    if {$command ne ""} {
        puts "unread $path:$start an unfinished command"
    }
    puts "read $path $read"
}

proc scan_source {reader args} {
    scan_file [lindex $args end]
    $reader eval [list settings_source {*}$args]
}

# A command that Tcl does not know, such as a line left outside the brace
# of a list, is reported with its place and does nothing.
proc report_unknown {file line words} {
    if {[dict exists $::given $file]} {
        set file [dict get $::given $file]
    }
    puts "unread $file:$line [string range $words 0 99] (no such command)"
}

# the settings, in an interpreter of their own
set reader [interp create]
$reader alias report_unknown report_unknown
$reader eval {
    proc unknown args {
        for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
            set frame [info frame $level]
            if {[dict exists $frame file]} {
                report_unknown [dict get $frame file] [dict get $frame line] $args
                return
            }
        }
        report_unknown ? ? $args
    }
}
$reader eval {rename source settings_source}
$reader alias source scan_source $reader
if {[catch {$reader eval [list source $settings]} message]} {
    puts stderr "$settings: $message"
    exit 1
}

# the settings that the check holds the layout to
foreach name {spare_pitch spare_tie spare_members} {
    if {![$reader eval [list info exists $name]]} {
        puts "fault $settings sets no $name"
        continue
    }
    set value [$reader eval [list set $name]]
    switch $name {
        spare_pitch {
            if {![string is double -strict $value] || $value <= 0} {
                puts "fault spare_pitch is $value, not a length"
            } else {
                puts "pitch $value"
            }
        }
        spare_tie {
            if {[catch {llength $value} count] || $count != 1} {
                puts "fault spare_tie is \"$value\", not one cell"
            } else {
                puts "tie $value"
            }
        }
        spare_members {
            if {[catch {llength $value} count] || $count == 0 || $count % 2} {
                puts "fault spare_members is not a list of member and cell pairs"
            } else {
                foreach {member cell} $value {
                    puts "member $member $cell"
                }
            }
        }
    }
}
