# A name as the database keeps it: escaped names lose their backslash and
# keep their brackets escaped.
proc database_name {name} {
    if {[string index $name 0] eq "\\"} {
        return [string map {[ \\[ ] \\]} [string range $name 1 end]]
    }
    return $name
}

# netlist
# Every instance of the flat netlist goes into eco_cells (master and pins)
# and every output pin into eco_driver, with the pin directions of the
# database's masters. A bus given as a concatenation is split into bits.
proc read_netlist {path} {
    global eco_cells eco_driver
    array unset eco_cells
    array unset eco_driver
    set file [open $path]
    set text [read $file]
    close $file
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all -line {//.*$} $text {} text
    set body [string range $text [string first ";" $text]+1 [string last endmodule $text]-1]

    set db [ord::get_db]
    foreach statement [split $body ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || [regexp {^(input|output|inout|wire)\s} $statement]} {
            continue
        }
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name connections]} {
            error "eco: a statement of $path that is not read: [string range $statement 0 80]"
        }
        set master_object [$db findMaster $master]
        if {$master_object eq "NULL"} {
            error "eco: $path uses $master, which the libraries lack"
        }
        set name [database_name $name]
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|\\\S+\s|[^\s()]+)\s*\)} $connections] {
            set net [string trim $net]
            if {[string index $net 0] eq "\{"} {
                set bits [lmap bit [split [string range $net 1 end-1] ,] { database_name [string trim $bit] }]
                set top [expr {[bus_bottom $master_object $pin] + [llength $bits] - 1}]
                foreach bit $bits {
                    dict set pins "$pin\[$top\]" $bit
                    incr top -1
                }
            } else {
                dict set pins $pin [database_name $net]
            }
        }
        set eco_cells($name) [list $master $pins]
        dict for {pin net} $pins {
            set mterm [$master_object findMTerm $pin]
            if {$mterm eq "NULL"} {
                error "eco: $master has no pin $pin ($name)"
            }
            if {[$mterm getIoType] eq "OUTPUT"} {
                set eco_driver($net) [list $name $pin]
            }
        }
    }
    return [array size eco_cells]
}

# the lowest bit of a bus pin of a master
proc bus_bottom {master pin} {
    set bottom ""
    foreach mterm [$master getMTerms] {
        if {[regexp {^(.*)\[([0-9]+)\]$} [$mterm getName] -> base index] && $base eq $pin} {
            if {$bottom eq "" || $index < $bottom} {
                set bottom $index
            }
        }
    }
    if {$bottom eq ""} {
        error "eco: [$master getName] has no bus $pin"
    }
    return $bottom
}

# kinds of masters
proc register_master {master} {
    expr {[regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} $master] || [[[ord::get_db] findMaster $master] isBlock]}
}

proc buffer_master {master} {
    regexp {^(BUF|HB)} $master
}

proc tie_value {master} {
    if {[string match TIEHI* $master]} {
        return C1
    }
    if {[string match TIELO* $master]} {
        return C0
    }
    return ""
}

# function of a master, without drive strength and flavor; all inputs of the
# plain gates below are alike
proc master_function {master} {
    regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master {} function
    return $function
}

proc symmetric_function {function} {
    regexp {^(AND|OR|NAND|NOR|XOR|XNOR)[0-9]$} $function
}

# signals
# Two nets carry the same signal when their drivers have the same function
# and their inputs carry the same signals, counted from the same registers,
# ports, macro pins and constants. Buffers pass their input on, and drive
# strength and flavor are ignored, so a gate that repair has resized or
# buffered in the database still matches its twin in the new netlist. Each
# distinct gate and inputs gets one number, shared by both netlists.
proc signal_number {key} {
    global eco_numbers
    if {![info exists eco_numbers($key)]} {
        set eco_numbers($key) [array size eco_numbers]
    }
    return $eco_numbers($key)
}

# An inverter of an inverted signal is the signal itself, so that the
# inverter trees that repair builds match a single inverter of synthesis.
proc gate_signal {master pin inputs} {
    global eco_inverted
    set function [master_function $master]
    if {[regexp {^(INV|CKINV)} $function]} {
        set input [lindex $inputs 0]
        if {[info exists eco_inverted($input)]} {
            return $eco_inverted($input)
        }
        set signal [signal_number "INV/[join $inputs ,]"]
        set eco_inverted($signal) $input
        return $signal
    }
    if {[symmetric_function $function]} {
        set inputs [lsort -integer $inputs]
    }
    signal_number "$function/$pin/[join $inputs ,]"
}

# signal of a net of the new netlist
proc netlist_signal {net} {
    global eco_cells eco_driver eco_netlist_signals
    if {[info exists eco_netlist_signals($net)]} {
        return $eco_netlist_signals($net)
    }
    if {![info exists eco_driver($net)]} {
        set signal [signal_number "P:$net"]
    } else {
        lassign $eco_driver($net) name pin
        lassign $eco_cells($name) master pins
        set tie [tie_value $master]
        if {$tie ne ""} {
            set signal [signal_number $tie]
        } elseif {[register_master $master]} {
            set signal [signal_number "R:$name/$pin"]
        } elseif {[buffer_master $master]} {
            set signal [netlist_signal [dict get $pins A]]
        } else {
            set inputs {}
            dict for {input source} $pins {
                if {![info exists eco_driver($source)] || [lindex $eco_driver($source) 0] ne $name} {
                    lappend inputs [netlist_signal $source]
                }
            }
            set signal [gate_signal $master $pin $inputs]
        }
    }
    set eco_netlist_signals($net) $signal
    return $signal
}

# signal of a net of the database
proc database_signal {net} {
    global eco_database_signals
    set key [$net getId]
    if {[info exists eco_database_signals($key)]} {
        return $eco_database_signals($key)
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set signal [signal_number "P:[[lindex $ports 0] getName]"]
        } else {
            set signal [signal_number "U:[$net getName]"]
        }
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        set tie [tie_value $master]
        if {$tie ne ""} {
            set signal [signal_number $tie]
        } elseif {[register_master $master]} {
            set signal [signal_number "R:[$inst getName]/$pin"]
        } elseif {[buffer_master $master]} {
            set signal [database_signal [[$inst findITerm A] getNet]]
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [database_signal [$iterm getNet]]
                }
            }
            set signal [gate_signal $master $pin $inputs]
        }
    }
    set eco_database_signals($key) $signal
    return $signal
}

# The database nets that carry each signal, each with the place of its
# driver. No net of a port serves, so that every port keeps its buffer.
proc map_database_signals {} {
    global eco_database_nets
    array unset eco_database_nets
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend eco_database_nets([database_signal $net]) [list $net {*}[[$iterm getInst] getLocation]]
            }
        }
    }
}

# The net of a signal that serves a load at a point soonest: the latest
# arrival at its driver at the slow corner, plus eco_wire_delay for each
# micron from the driver to the point.
proc earliest_net {signal point} {
    global eco_database_nets eco_wire_delay
    set entries $eco_database_nets($signal)
    if {[llength $entries] == 1} {
        return [lindex $entries 0 0]
    }
    set best ""
    foreach entry $entries {
        lassign $entry net x y
        set arrival ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max]
            }
        }
        if {$arrival eq ""} {
            set arrival 0.0
        }
        set distance [ord::dbu_to_microns [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]]
        set cost [expr {$arrival + $eco_wire_delay * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

# copies
# A signal that the database lacks is built there from its gate in the new
# netlist, inputs first. A signal that it has is taken from the net that
# serves the register whose cone is copied soonest, so that the new gates
# load a near branch of a buffer tree, not its root, nor the end of a slow
# chain. New gates keep the new netlist's names behind the prefix eco, so
# that each one can be traced back. Buffers of the new netlist are left
# out, and repair buffers the new nets where they need it.
proc copy_signal {net point} {
    global eco_cells eco_driver eco_database_nets eco_added eco_port_buffers port_buffer
    set signal [netlist_signal $net]
    if {[info exists eco_database_nets($signal)]} {
        return [earliest_net $signal $point]
    }
    set block [ord::get_db_block]
    set db [ord::get_db]

    if {![info exists eco_driver($net)]} {
        # an input that nothing read before gets its port buffer
        set port [$block findBTerm $net]
        if {$port eq "NULL"} {
            error "eco: $net has no driver in the new netlist and is no port"
        }
        set port_net [$port getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block $net]
            $port connect $port_net
        }
        set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "eco_input_[llength $eco_port_buffers]"]
        lappend eco_added $buffer
        lappend eco_port_buffers $buffer
        set copy [odb::dbNet_create $block "eco_net_input_[llength $eco_port_buffers]"]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $copy
    } else {
        lassign $eco_driver($net) name pin
        lassign $eco_cells($name) master pins
        if {[register_master $master] && [tie_value $master] eq ""} {
            error "eco: register $name of the new netlist is missing from the database"
        }
        if {[buffer_master $master]} {
            return [copy_signal [dict get $pins A] $point]
        }
        set inst_name "eco[string trimright $name _]"
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
            lappend eco_added $inst
            dict for {input source} $pins {
                set iterm [$inst findITerm $input]
                if {[$iterm isInputSignal]} {
                    $iterm connect [copy_signal $source $point]
                }
            }
        }
        set copy [odb::dbNet_create $block "eco_net[string trimright $net _]"]
        [$inst findITerm $pin] connect $copy
    }
    set eco_database_nets($signal) [list [list $copy]]
    return $copy
}

# Cells that drive nothing any more go, from the given nets back through
# their inputs, and so do the nets that are left with no pin. Registers,
# macros and clock tree cells stay.
proc sweep_from {nets} {
    set block [ord::get_db_block]
    set removed {}
    set queue [lmap net $nets { $net getName }]
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set master [[$driver getMaster] getName]
        if {[register_master $master] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set other_loads 0
        set inputs {}
        foreach iterm [$driver getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal] && $pin_net ne $net} {
                foreach other [$pin_net getITerms] {
                    if {![$other isOutputSignal]} {
                        incr other_loads
                    }
                }
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$pin_net getName]
            }
        }
        if {$other_loads} {
            continue
        }
        lappend removed [list [$driver getName] $master]
        set outputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach output $outputs {
            if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
                odb::dbNet_destroy $output
            }
        }
        lappend queue {*}$inputs
    }
    return $removed
}
