source flow/levels/$::env(LEVEL).tcl

foreach file $lef_files {
    read_lef $file
}
if {[info exists block_lef_files]} {
    foreach file $block_lef_files {
        read_lef $file
    }
}
read_def $::env(DEF)

# the grid hides the cells at this scale
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

# the documents take a small copy of the picture
if {[info exists ::env(WIDTH)]} {
    save_image -width $::env(WIDTH) $::env(IMAGE)
} else {
    save_image -resolution 0.1 $::env(IMAGE)
}
