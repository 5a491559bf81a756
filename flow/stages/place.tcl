source flow/levels/$::env(LEVEL).tcl
source flow/stages/open.tcl

open_stage pdn
level_step place

# a first placement for the scan chains
global_placement -skip_io -density $place_density
if {[info exists scan_stitch]} {
    source $scan_stitch
    global_connect
} else {
    puts "scan: this level stitches no chains"
}

# a buffer at every port, so that no port meets logic of its own
buffer_ports -inputs -outputs -buffer_cell $port_buffer

global_placement -timing_driven -routability_driven -density $place_density
source flow/stages/spares.tcl
estimate_parasitics -placement
repair_design
detailed_placement

# the spares keep their legal places from here on
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
check_placement

estimate_parasitics -placement
save_stage place

# static drop, with every SRAM at its full access power
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner $flow_corner
    }
}
# fed at the level's bump sites where it lists them, else at its top straps
foreach net {VDD VSS} {
    if {[info exists bump_sources]} {
        set sources [list -vsrc [file join $build [dict get $bump_sources $net]]]
    } else {
        set sources {-source_type STRAPS}
    }
    tee -file $build/reports/place_ir_$net.txt -quiet \
        [list analyze_power_grid -net $net -corner $flow_corner {*}$sources]
}
