source flow/levels/$::env(LEVEL).tcl
source flow/stages/open.tcl

open_stage eco
extract_parasitics -for_timing -ext_model_file $extraction_rules
follow_tree

filler_placement $fill_cells
global_connect
check_placement

save_stage finish
write_def $build/final.def

# The GDS is the final DEF merged with the cells' layouts, for a level that
# names them.
if {[info exists gds_files]} {
    set lefs $lef_files
    if {[info exists block_lef_files]} {
        lappend lefs {*}$block_lef_files
    }
    exec python3 flow/stages/gds.py $layer_map $build/final.def $build/final.gds \
        --lef {*}$lefs --gds {*}$gds_files >@ stdout 2>@ stderr
}
