set design meander_btb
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

# the region SRAM has a typical view only, in ns, so it is read last
set macro_lib_files [list [file join $lib_dir fakeram7_256x34.lib]]
set flow_corner SS
set flow_corners {SS FF}

set lef_files [list \
    [file join $platform lef asap7_tech_1x_201209.lef] \
    [file join $platform lef asap7sc7p5t_28_R_1x_220121a.lef] \
    [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef] \
    [file join $platform lef fakeram7_256x34.lef]]

# bank partition views
# Until the bank's own abstract exists, the top reads the estimate that
# meander_btb/bank_estimate.tcl writes from the bank's port list and outline.
# The paths are absolute because the GDS merge reads them from the DEF's
# folder.
set bank_abstract [file normalize build/btb_bank/abstract]
set bank_estimate [file normalize build/meander_btb/bank_estimate]
if {[file exists $bank_abstract/btb_bank.lef]} {
    set block_lef_files [list $bank_abstract/btb_bank.lef]
    foreach corner $corners {
        set block_lib_files($corner) [list $bank_abstract/btb_bank_$corner.lib]
    }
} else {
    set block_lef_files [list $bank_estimate/btb_bank_estimate.lef]
    foreach corner $corners {
        set block_lib_files($corner) [list $bank_estimate/btb_bank_estimate_$corner.lib]
    }
}

# the cells' layouts for the GDS, with each bank's own GDS; the region SRAM
# has none and stays a black box
set layer_map [file join $platform KLayout asap7.lyt]
set gds_files [list \
    [file join $platform gds asap7sc7p5t_28_R_220121a.gds] \
    [file join $platform gds asap7sc7p5t_28_L_220121a.gds] \
    [file normalize build/btb_bank/final.gds]]

set rc_file [file join $platform setRC.tcl]
set tracks_file [file join $platform openRoad make_tracks.tcl]
set extraction_rules [file join $platform rcx_patterns.rules]

# constraints
set sdc_files(func) constraints/meander_btb.func.sdc
set sdc_files(shift) constraints/meander_btb.shift.sdc

# cells
# the fractional sizes crowd pin access, and DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* SDFL*_ASAP7_75t_*}
set synthesis_dont_use [concat $dont_use {SDF*_ASAP7_75t_* DLL*_ASAP7_75t_* DHL*_ASAP7_75t_* ICGx*DC_ASAP7_75t_*}]
set clock_gate_cell ICGx1_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set tap_cell TAPCELL_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
# The tree is LVT. Every port path is charged the on-chip variation of the
# tree's depth, 5% each way, which at 800 ps the RVT tree's 630 ps at the
# top did not leave.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set hold_buffer BUFx2_ASAP7_75t_R
set fill_cells {}
foreach flavor {R L} {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${fill}_ASAP7_75t_$flavor
    }
}

# floorplan
# The die holds two rows of banks, a band of 186 rows (50.22 um) between the
# rows and a channel of at most 222 sites (11.988 um) between the two banks of
# a row. The bank outline is the size of the bank view that the top reads,
# so that the die always fits the banks placed in it. The estimate takes the
# outline from the bank's own settings.
set site asap7sc7p5t
set bank_settings [open [file join [file dirname [info script]] btb_bank.tcl]]
set bank_text [read $bank_settings]
close $bank_settings
regexp -line {^set pin_layer (\w+)} $bank_text -> bank_pin_layer
set bank_view [open [lindex $block_lef_files 0]]
set bank_lef [read $bank_view]
close $bank_view
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $bank_lef -> bank_width bank_height]} {
    error "no size of btb_bank in [lindex $block_lef_files 0]"
}
set band_rows 186
set channel_sites 222
set core_rows [expr {2 * round($bank_height / 0.27) + $band_rows}]
set core_sites [expr {2 * round($bank_width / 0.054) + $channel_sites}]
set core_margin 0
set tap_distance 25
set macro_halo 1.0

# power grid
# The top's share of the static drop is 2%, with each region SRAM at 3 mW.
# A bank draws its eight SRAMs at 3 mW and about 6 mW of logic, an estimate
# until the bank's own run measures it.
set macro_power {fakeram7_256x34 0.003 btb_bank 0.030}

# The drop is computed from the bump sites that the grid step writes, one
# file a rail under the build folder, not from the top straps.
set bump_sources {VDD reports/bumps_VDD.vsrc VSS reports/bumps_VSS.vsrc}

# routing
# M8 and M9 carry the power grid only
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer M4
set routing_adjustment 0.25

# placement
set place_density 0.60

# spare cells
# Groups stand on a grid of about 30 um over the band, where the region
# SRAMs push a group to their west or east side, and one more group sits
# among the cells of each control unit. The specification's spare-cell plan
# gives the reasons. No group stands farther than spare_pitch from the next.
set spare_grid 30
set spare_pitch 32
set spare_regions {
    band {0.0 100.44 300.996 150.66}
}
set spare_unit_groups 1
set spare_units {
    control {u_csr.*}
    ahb {u_ahb.*}
    issue {u_issue.*}
    check {u_check.*}
    train {u_train.*}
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
# sixteen chains on clk, each through a top segment and one chain of every
# bank, and one chain on ahb_clk
set scan_stitch flow/scan/stitch_top.tcl
set scan_chains 16
set scan_swaps {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set lockup_latch DLLx1_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R

# clock tree and repair
# The banks, behind their gates, and the region SRAMs stay on the clock while
# the tree is built. The tree builder then balances them with the registers
# and allows for the banks' insertion delay. An SRAM hung on the nearest leaf
# after the tree overloaded that leaf, to 73 ps of slew at the typical corner.
set tree_blocks {btb_bank fakeram7_256x34}

# port registers must stay within 30 ps of the mean clock arrival
set clock_max_skew 30
set clock_max_slew 40
set hold_margin 5

# Hold repair buffers only the ends that miss the margin. The router's own
# option for it stands with the tool (tools/meander_btb_hold.tcl).
source tools/meander_btb_hold.tcl

# Without padding, ends that met the margin at the global routes can fall
# below it on the routed wires, so the last hold misses are repaired there.
set route_repair 1
set route_setup_margin 5

# The flat run counts the top's port budgets from a bank register, whose
# early clock at FF comes through the bank's own tree about 14 ps before
# that of the register that the top's own session takes. The inputs are
# therefore repaired with 15 ps more hold in hand than the other ends.
set input_hold_in_hand 15

# Hold buffers that the routed wires no longer need come out at the ECO
# stage. A buffer stays unless the path keeps 12 ps after it is gone: the
# hold margin, about 5 ps by which the flow's bank view reads the bank's
# outputs faster than the hand-off view that sign-off times, and the wires
# of the nets routed again.
set trim_hold_buffers 1
set trim_hold_margin 12

# Both modes hold scan_en at a constant, so only the ECO stage sees the slew
# of the scan enable tree that fans out from it. The flow's extraction read
# that tree's worst pin 5 ps under sign-off's (326 against 331 ps at SS on
# the 320 ps limit), hence 5% in hand.
set eco_released_ports {scan_en}
set eco_slew_margin 5
