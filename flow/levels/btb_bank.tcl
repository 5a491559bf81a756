set design btb_bank
set platform [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform lib NLDM]

# libraries by threshold voltage
# RVT comes first and is the default. Registers, latches and clock gates are
# read in RVT only, so no repair can move them to a leakier flavor.
set logic_flavors {RVT LVT}
set corners {SS TT FF}
foreach corner $corners {
    set lib_files($corner) {}
    foreach flavor $logic_flavors {
        lappend lib_files($corner) \
            [file join $lib_dir asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz] \
            [file join $lib_dir asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz] \
            [file join $lib_dir asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz] \
            [file join $lib_dir asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz]
    }
    lappend lib_files($corner) [file join $lib_dir asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
}

# the SRAM has a typical view only, in ns, so it is read last
set macro_lib_files [list [file join $lib_dir fakeram7_128x64.lib]]
set flow_corner SS
set flow_corners {SS FF}

set lef_files [list \
    [file join $platform lef asap7_tech_1x_201209.lef] \
    [file join $platform lef asap7sc7p5t_28_R_1x_220121a.lef] \
    [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef] \
    [file join $platform lef fakeram7_128x64.lef]]

# the cells' layouts for the GDS; the SRAM has none and stays a black box
set layer_map [file join $platform KLayout asap7.lyt]
set gds_files [list \
    [file join $platform gds asap7sc7p5t_28_R_220121a.gds] \
    [file join $platform gds asap7sc7p5t_28_L_220121a.gds]]

set rc_file [file join $platform setRC.tcl]
set tracks_file [file join $platform openRoad make_tracks.tcl]
set extraction_rules [file join $platform rcx_patterns.rules]

# constraints
set sdc_files(func) constraints/btb_bank.func.sdc
set sdc_files(shift) constraints/btb_bank.shift.sdc

# cells
# The fractional sizes crowd pin access, and DFFHQx4 has no scan twin. The
# lockup latches stay at the least drive, DLLx1.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* SDFL*_ASAP7_75t_* DLLx2_ASAP7_75t_* DLLx3_ASAP7_75t_*}
set synthesis_dont_use [concat $dont_use {SDF*_ASAP7_75t_* DLL*_ASAP7_75t_* DHL*_ASAP7_75t_* ICGx*DC_ASAP7_75t_*}]
set clock_gate_cell ICGx1_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set tap_cell TAPCELL_ASAP7_75t_R
# The tree is LVT. Every port path is charged the on-chip variation of the
# tree's depth, 5% each way, and the top's tree is as deep as the bank's
# insertion, 305 ps in RVT, and its own.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_R
set fill_cells {}
foreach flavor {R L} {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${fill}_ASAP7_75t_$flavor
    }
}

# views
# three of the four copies at the top are mirrored or turned
set abstract_symmetry {X Y}

# floorplan
# The top's die is two banks and a channel of 11.988 um wide, and two banks
# and a band of 50.22 um high. A bank of 144.504 by 100.44 um keeps the core
# area of the first outline (14,328 um2) and makes that die 300.996 by 251.1
# um, 1.199 to 1. The core is 370 rows of 0.27 um and 2656 sites of 0.054 um,
# with a margin of one row and ten sites, so that no rail reaches the die's
# edge. The site count is a multiple of 16, which puts an M5 track on the
# middle of the north edge.
set site asap7sc7p5t
set core_rows 370
set core_sites 2656
set core_margin {0.27 0.27 0.54 0.54}
set tap_distance 25
set macro_halo 1.0

# power grid
# static drop is held to 1% with each SRAM at 3 mW, its full access rate
set macro_power {fakeram7_128x64 0.003}

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5
set routing_adjustment 0.25

# placement
set place_density 0.68

# spare cells
# Groups stand on a grid of about 24 um over the rows above the SRAMs, the
# rows beside them and both pin channels, and two more groups sit among the
# cells of each control unit. The specification's spare-cell plan gives the
# reasons. No group stands farther than spare_pitch from the next.
set spare_grid 24
set spare_pitch 25
set spare_regions {
    north {0.54 44.8 143.96 100.17}
    west {0.54 0.27 26.4 43.75}
    channel0 {45.2 0.27 54.5 43.75}
    channel1 {90.0 0.27 99.4 43.75}
    east {118.1 0.27 143.96 43.75}
}
set spare_unit_groups 2
set spare_units {
    lookup {lk0_*_q* lk1_*_q*}
    training {trn_*_q*}
    response {rsp0_* rsp1_*}
    first {u_l1.valid* u_l1.pointer* u_l1.choice_* u_l1.write_* u_l1.invalidate_* u_l1.read_active*}
    second {u_l2.*}
    merge {u_train.*}
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_members {
    flop0 SDFHx1_ASAP7_75t_R
    flop1 SDFHx1_ASAP7_75t_R
    gate ICGx1_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nand3 NAND3x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    nor3 NOR3x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    mux AO22x1_ASAP7_75t_R
    xor XOR2x1_ASAP7_75t_R
    inv0 INVx2_ASAP7_75t_R
    inv1 INVx2_ASAP7_75t_R
    buf0 BUFx2_ASAP7_75t_R
    buf1 BUFx2_ASAP7_75t_R
    buf2 BUFx4_ASAP7_75t_R
}
set spare_row_width 6.0
set spare_clearance 2.0

# scan
set scan_stitch flow/scan/stitch.tcl
set scan_reorder flow/scan/reorder.tcl
set scan_chains 16
set scan_swaps {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set lockup_latch DLLx1_ASAP7_75t_R

# clock tree and repair
# Port registers must stay within 30 ps of the mean clock arrival. The slew
# aim is set by estimates at the slow corner, and leaves room for the 60 ps
# that the routed tree may have at the typical one.
set clock_max_skew 30
set clock_max_slew 40
set hold_margin 5

# each SRAM's clock pin gets a leaf buffer of its own
set macro_clock_buffered 1

# The last setup and hold misses are repaired on the routed wires. Routing
# took about 8 ps of setup from the global routes, so that repair aims 5 ps
# beyond the limit.
set route_repair 1
set route_setup_margin 5

# At the routed stage each changed net is routed again, so the setup repair
# there changes a few cells at a time. Left free, it resized 654 cells and
# routed 2,151 nets again for four ends 4.5 ps short, and the new wires
# left the first-level selection 21.6 ps short. The option stands with the
# tool (tools/btb_bank_route_repair.tcl).
source tools/btb_bank_route_repair.tcl
