source flow/levels/$::env(LEVEL).tcl
source flow/stages/open.tcl

# one corner a session, or the views share the slow corner's clock to output
set corner $::env(CORNER)
set source $::env(SOURCE)
read_libraries [list $corner]
read_db $build/$source.odb

# The top times the ports with its own drivers, so the views are written
# without the driving cells of the bank's constraints, which would count
# the clock port's driver into every arc.
file mkdir $build/abstract
set constraints $build/abstract/$design.sdc
set text [split [read [open $sdc_files(func)]] \n]
set output [open $constraints w]
puts $output [join [lsearch -all -inline -not -glob $text "set_driving_cell *"] \n]
close $output

source $rc_file
if {$source in {route eco finish}} {
    extract_parasitics -for_timing -ext_model_file $extraction_rules
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built [expr {$source ni {floorplan pdn place}}]
read_sdc $constraints
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

write_timing_model -corner $corner -library_name ${design}_$corner $build/abstract/${design}_$corner.lib
if {$corner eq $flow_corner} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef

    # the orientations in which the level may be placed
    if {[info exists abstract_symmetry]} {
        set file [open $build/abstract/$design.lef]
        set text [read $file]
        close $file
        regsub -line {^(\s*)CLASS BLOCK ;$} $text "&\n\\1SYMMETRY $abstract_symmetry ;" text
        set file [open $build/abstract/$design.lef w]
        puts -nonewline $file $text
        close $file
    }
}
