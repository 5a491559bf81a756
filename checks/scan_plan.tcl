# scan settings of a level, the spare flip-flops of its spare table after
# -spares, and the strips of each count of flip-flops given after the level
# The level's settings are read in an interpreter of their own, so that no
# command in them runs.
source [file join [file dirname [info script]] scan.tcl]
set spare_table ""
if {[lindex $argv 0] eq "-spares"} {
    set spare_table [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
set level [lindex $argv 0]
set reader [interp create]
$reader eval {proc unknown args {}}
if {[catch {$reader eval [list source flow/levels/$level.tcl]} message]} {
    puts stderr "flow/levels/$level.tcl cannot be read: $message"
    exit 1
}
foreach name {scan_chains scan_stitch scan_swaps} {
    if {![$reader eval [list info exists $name]]} {
        puts stderr "flow/levels/$level.tcl sets no $name"
        exit 1
    }
    set $name [$reader eval [list set $name]]
}
puts "chains $scan_chains"
puts "stitch $scan_stitch"
puts "swaps [dict keys $scan_swaps]"

# spare flip-flops stand apart from the chains
if {$spare_table ne ""} {
    if {[catch {spare_table_flops $spare_table} spares]} {
        puts stderr $spares
        exit 1
    }
    puts "spares [llength $spares] $spares"
}

# strips of a count of flip-flops
# The stitch step cuts its flip-flops into one strip a chain by the rule
# that sets each strip's end, and that rule is evaluated here as it stands.
set file [open $scan_stitch]
set text [read $file]
close $file
set rules [regexp -all -inline -line {^\s*set end \[expr \{([^\}]*)\}\]\s*$} $text]
if {[llength $rules] != 2} {
    puts stderr "$scan_stitch has [expr {[llength $rules] / 2}] strip rules (set end \[expr {...}\]), not one"
    exit 1
}
set rule [lindex $rules 1]
puts "rule $rule"
foreach count [lrange $argv 1 end] {
    set start 0
    set sizes {}
    for {set index 1} {$index <= $scan_chains} {incr index} {
        set end [expr $rule]
        lappend sizes [expr {$end - $start}]
        set start $end
    }
    if {$start != $count} {
        puts stderr "the strip rule of $scan_stitch covers $start of $count flip-flops"
        exit 1
    }
    puts "strips $count $sizes"
}
