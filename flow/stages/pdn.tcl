source flow/levels/$::env(LEVEL).tcl
source flow/stages/open.tcl

open_stage floorplan

source flow/levels/$::env(LEVEL)/pdn.tcl
pdngen
# a level may change the grid that pdngen made
if {[info procs trim_grid] ne ""} {
    trim_grid
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage pdn
