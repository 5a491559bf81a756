# Stitch the top's scan chains by place after a first global placement.
# Chains 0 to 15 run on clk: each starts with a segment of the top's own
# flip-flops, ends that segment in a lockup latch and then passes through its
# own chain of every bank. Chain 16 runs on ahb_clk through the flip-flops of
# the AHB slave. The clk flip-flops are cut by y into 16 strips of equal
# count, and the strip k-th from the south goes to the chain whose scan_in pin
# is k-th from the south. A segment sweeps its strip from the east edge,
# where the scan pins are, to the west end of the band.
set block [ord::get_db_block]
set bank_pattern u_bank*

proc center {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_place {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_place {block name} {
    set box [[$block findBTerm $name] getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

# scan flip-flops behind a clock port, through clock gates, buffers and inverters
proc clocked_flops {block port} {
    set flops {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master findMTerm SI] ne "NULL" && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $flops
}

# The first stage of a synchronizer may feed only its second stage, so it
# never stands last in a segment, where it would drive a latch or a port.
# Nor does any other register that samples a register of the other clock,
# such as the read data that the AHB side takes from the core side.
proc first_stage {inst} {
    if {[string match *_sync.first* [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
            continue
        }
        if {[dict exists $::flop_clock $cell] && [dict exists $::flop_clock $inst]} {
            return [expr {[dict get $::flop_clock $cell] ne [dict get $::flop_clock $inst]}]
        }
        return 0
    }
    return 0
}

proc keep_first_stage_inside {path} {
    set last [expr {[llength $path] - 1}]
    for {set index $last} {$index > 0 && [first_stage [lindex $path $index]]} {incr index -1} {}
    if {$index != $last} {
        set path [concat [lreplace $path $index $index] [list [lindex $path $index]]]
    }
    if {[first_stage [lindex $path end]]} {
        error "scan: a segment holds only first stages of synchronizers"
    }
    return $path
}

# the clock of every scan flip-flop, to find those that sample the other one
set flop_clock {}
foreach port {clk ahb_clk} {
    foreach inst [clocked_flops $block $port] {
        dict set flop_clock $inst $port
    }
}

# bank chains
# The bank pins of each chain are taken off the links of the netlist, which
# follow the order of the instances, and the old link nets go.
set banks {}
foreach inst [$block getInsts] {
    if {[string match $bank_pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
        lappend banks $inst
    }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set old_nets {}
foreach bank $banks {
    foreach iterm [$bank getITerms] {
        if {[string match scan_in* [[$iterm getMTerm] getName]] || [string match scan_out* [[$iterm getMTerm] getName]]} {
            if {[$iterm getNet] ne "NULL"} {
                lappend old_nets [$iterm getNet]
                $iterm disconnect
            }
        }
    }
}

# Scan outputs lose their drivers: bank pins, or a tie cell behind a buffer
# for the chain of the AHB slave.
for {set chain 0} {$chain <= $scan_chains} {incr chain} {
    set net [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        set feeds [lmap pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { $pin getNet } else continue
        }]
        odb::dbInst_destroy $driver
        foreach feed $feeds {
            set loads [lmap pin [$feed getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
            if {![llength $loads] && ![llength [$feed getBTerms]]} {
                foreach pin [$feed getITerms] {
                    odb::dbInst_destroy [$pin getInst]
                }
                odb::dbNet_destroy $feed
            }
        }
    }
}
foreach net [lsort -unique $old_nets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# clk segments
set core_flops {}
foreach inst [clocked_flops $block clk] {
    lappend core_flops [list $inst {*}[center $inst]]
}
set core_flops [lsort -real -index 2 $core_flops]

set inputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend inputs [list $chain [lindex [port_place $block "scan_in\[$chain\]"] 1]]
}
set inputs [lsort -real -index 1 $inputs]

# bank chains
# In mode func only the last link of a chain, from a bank to a scan output,
# keeps its setup check, and it has half a cycle. Every chain therefore ends
# on one of the sixteen bank chains nearest the scan outputs, taken from the
# south in the order of the strips. The two banks that hold these are the
# last two banks of every chain: before its last bank a chain passes through
# a chain of the other one that is not among the sixteen, and before that
# through one chain of each of the other two banks, each the nearest free
# chain to the link that follows it.
proc bank_pin {bank pin chain} {
    pin_place [$bank findITerm "$pin\[$chain\]"]
}

proc take_nearest {bank pin point} {
    upvar #0 free_chains($bank) free
    set best ""
    foreach chain $free {
        set length [distance [bank_pin $bank $pin $chain] $point]
        if {$best eq "" || $length < $best_length} {
            set best $chain
            set best_length $length
        }
    }
    set free [lsearch -all -inline -not -exact $free $best]
    return $best
}

set output_x 0.0
set output_y 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [port_place $block "scan_out\[$chain\]"] x y
    set output_x [expr {$output_x + $x / $scan_chains}]
    set output_y [expr {$output_y + $y / $scan_chains}]
}
set ends {}
foreach bank $banks {
    set free_chains($bank) {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend free_chains($bank) $chain
        lappend ends [list $bank $chain [distance [bank_pin $bank scan_out $chain] [list $output_x $output_y]]]
    }
}
set ends [lrange [lsort -real -index 2 $ends] 0 $scan_chains-1]
set last_banks [lsort -unique [lmap end $ends { lindex $end 0 }]]
if {[llength $last_banks] != 2} {
    error "scan: the chains nearest the scan outputs lie in [llength $last_banks] banks, not two"
}
set first_banks [lmap bank $banks { if {$bank in $last_banks} continue else { set bank } }]
foreach end $ends {
    lassign $end bank chain
    set free_chains($bank) [lsearch -all -inline -not -exact $free_chains($bank) $chain]
}
set ends [lsort -real -command {apply {{a b} {
    expr {[lindex [bank_pin [lindex $a 0] scan_out [lindex $a 1]] 1] < [lindex [bank_pin [lindex $b 0] scan_out [lindex $b 1]] 1] ? -1 : 1}
}}} $ends]

set latch_master [[ord::get_db] findMaster $lockup_latch]
set count [llength $core_flops]
set start 0
set index 0
foreach entry $inputs {
    set chain [lindex $entry 0]
    incr index
    set end [expr {$index * $count / $scan_chains}]
    set strip [lsort -real -decreasing -index 1 [lrange $core_flops $start $end-1]]
    set start $end
    set path [keep_first_stage_inside [lmap member $strip { lindex $member 0 }]]

    set net [port_net $block "scan_in\[$chain\]"]
    foreach inst $path {
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst QN]
    }

    # The lockup latch holds the segment's last bit for the half cycle that
    # the first bank's flip-flop, clocked later behind its own gate and tree,
    # needs for hold.
    set last [lindex $path end]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set box [$last getBBox]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    set net [odb::dbNet_create $block "scan_link_${chain}_0"]
    [$latch findITerm Q] connect $net

    # bank order, from the end of the chain back to the latch
    lassign [lindex $ends $index-1] last_bank last_chain
    set third_bank [lsearch -inline -not -exact $last_banks $last_bank]
    set third_chain [take_nearest $third_bank scan_out [bank_pin $last_bank scan_in $last_chain]]
    set target [bank_pin $third_bank scan_in $third_chain]
    set second_bank ""
    foreach bank $first_banks {
        foreach candidate $free_chains($bank) {
            set length [distance [bank_pin $bank scan_out $candidate] $target]
            if {$second_bank eq "" || $length < $second_length} {
                set second_bank $bank
                set second_length $length
            }
        }
    }
    set second_chain [take_nearest $second_bank scan_out $target]
    set first_bank [lsearch -inline -not -exact $first_banks $second_bank]
    set first_chain [take_nearest $first_bank scan_in [center $last]]
    set order [list $first_bank $first_chain $second_bank $second_chain $third_bank $third_chain $last_bank $last_chain]

    set link 0
    set route {}
    set point [center $last]
    set length 0.0
    foreach {bank bank_chain} $order {
        [$bank findITerm "scan_in\[$bank_chain\]"] connect $net
        set length [expr {$length + [distance $point [bank_pin $bank scan_in $bank_chain]]}]
        set point [bank_pin $bank scan_out $bank_chain]
        incr link
        if {$link == 4} {
            set net [port_net $block "scan_out\[$chain\]"]
        } else {
            set net [odb::dbNet_create $block "scan_link_${chain}_$link"]
        }
        [$bank findITerm "scan_out\[$bank_chain\]"] connect $net
        lappend route "[$bank getName]\[$bank_chain\]"
    }
    set final [distance $point [port_place $block "scan_out\[$chain\]"]]
    puts [format "scan: chain %d has %d top flip-flops, then %s, %.0f um of links to the banks and %.0f um to its output" \
        $chain [llength $path] [join $route " "] $length $final]
}

# ahb_clk chain, nearest neighbour first from the scan input
set fabric_chain $scan_chains
set left {}
foreach inst [clocked_flops $block ahb_clk] {
    lappend left [list $inst {*}[center $inst]]
}
set point [port_place $block "scan_in\[$fabric_chain\]"]
set path {}
while {[llength $left]} {
    set nearest 0
    set nearest_length 1e30
    for {set index 0} {$index < [llength $left]} {incr index} {
        set length [distance $point [lrange [lindex $left $index] 1 2]]
        if {$length < $nearest_length} {
            set nearest $index
            set nearest_length $length
        }
    }
    set member [lindex $left $nearest]
    set left [lreplace $left $nearest $nearest]
    lappend path [lindex $member 0]
    set point [lrange $member 1 2]
}
set path [keep_first_stage_inside $path]
set net [port_net $block "scan_in\[$fabric_chain\]"]
foreach inst $path {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst QN]
}
set output [$block findBTerm "scan_out\[$fabric_chain\]"]
set empty [$output getNet]
$output disconnect
odb::dbNet_destroy $empty
$output connect $net
puts "scan: chain $fabric_chain has [llength $path] flip-flops on ahb_clk"

# scan_en tree
# scan_en is held by case analysis in both modes, so repair leaves its net
# alone. Its loads are cut by place into groups of at most scan_enable_fanout,
# each behind a buffer, level by level, until one buffer by the port drives
# the rest.
proc split_group {pins} {
    if {[llength $pins] <= $::scan_enable_fanout} {
        return [list $pins]
    }
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    concat [split_group [lrange $sorted 0 $half-1]] [split_group [lrange $sorted $half end]]
}

set scan_enable_fanout 24
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set root [[$block findBTerm scan_en] getNet]
set level 0
while {1} {
    set pins {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [list $iterm {*}[pin_place $iterm]]
        }
    }
    set last_level [expr {[llength $pins] <= $scan_enable_fanout}]
    if {$last_level} {
        set groups [list $pins]
    } else {
        set groups [split_group $pins]
    }
    set number 0
    foreach group $groups {
        set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_${level}_$number]
        set net [odb::dbNet_create $block scan_enable_${level}_$number]
        [$buffer findITerm Y] connect $net
        foreach pin $group {
            set iterm [lindex $pin 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $root
        if {$last_level} {
            lassign [port_place $block scan_en] x y
            set core [$block getCoreArea]
            set x [expr {min(max($x, [ord::dbu_to_microns [$core xMin]] + 2.0), [ord::dbu_to_microns [$core xMax]] - 2.0)}]
        } else {
            set x [expr {[tcl::mathfunc::max {*}[lmap pin $group { lindex $pin 1 }]] / 2.0 + [tcl::mathfunc::min {*}[lmap pin $group { lindex $pin 1 }]] / 2.0}]
            set y [expr {[tcl::mathfunc::max {*}[lmap pin $group { lindex $pin 2 }]] / 2.0 + [tcl::mathfunc::min {*}[lmap pin $group { lindex $pin 2 }]] / 2.0}]
        }
        $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $buffer setPlacementStatus PLACED
        incr number
    }
    puts "scan: scan_en tree level $level has $number buffers"
    incr level
    if {$last_level} {
        break
    }
}
