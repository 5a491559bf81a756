source flow/levels/$::env(LEVEL).tcl
source flow/stages/open.tcl

# the released layout with the changed nets' new wiring
read_libraries
foreach lef [concat $lef_files $block_lef_files] {
    read_lef $lef
}
read_def $build/final.def
set ::clock_tree_built 0
read_constraints
extract_parasitics -for_timing -ext_model_file $extraction_rules
follow_tree
report_stage metal_eco

# the layers of the changed nets' wiring
set block [ord::get_db_block]
set file [open $build/reports/metal_eco_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
set report [open $build/reports/metal_eco_layers.txt w]
set shape [odb::dbShape]
foreach name $changed {
    set net [$block findNet $name]
    set layers {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            dict incr layers [$via getName]
        } else {
            dict incr layers [[$shape getTechLayer] getName]
        }
    }
    puts $report "$name [lsort -stride 2 $layers]"
}
close $report

# the bank gate enables and hold counts, at both corners
set paths $build/reports/metal_eco_gates.txt
file delete $paths
set ends [get_pins -of_objects [get_cells {u_xbar.gate*.u_gate.u_cell u_xbar.u_hold_gate.u_cell}] -filter "name == ENA"]
foreach corner {SS FF} delay {max min} {
    report_checks -to $ends -corner $corner -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
        -format end -digits 1 >> $paths
}
report_checks -to $ends -corner SS -path_delay max -fields {slew cap fanout} -digits 1 >> $paths

# the spliced layout against the router's rules
set report $build/reports/metal_eco_final_drc.rpt
file delete $report
route_check $report
if {![file exists $report]} {
    error "eco: the router's check wrote no report $report"
}
set file [open $report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations} {
    error "eco: the router's check finds $violations violations in the spliced layout, listed in $report"
}
puts "eco: the router's check finds no violation in the spliced layout"

save_stage metal_eco
write_verilog $build/final.v
exec python3 flow/stages/gds.py $layer_map $build/final.def $build/final.gds \
    --lef {*}[concat $lef_files $block_lef_files] --gds {*}$gds_files >@ stdout 2>@ stderr
