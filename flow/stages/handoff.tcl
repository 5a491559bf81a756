source flow/levels/$::env(LEVEL).tcl
source flow/stages/open.tcl

# netlist and parasitics of the final layout
read_libraries [list $flow_corner]
read_db $build/finish.odb
file mkdir $build/handoff
write_verilog $build/handoff/$design.v
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/handoff/$design.spef
