# The functional change of release 1.1 is made as an ECO on the top's
# released layout, with the top's own settings.
source [file join [file dirname [info script]] meander_btb.tcl]

# the released layout and the netlist of the patched RTL
set eco_start build/meander_btb/finish.odb
set eco_netlist build/eco/synth.v

# registers whose next state the patch changes: the event counters, which a
# write now loads, and the write data bits that they load from
set eco_registers {u_csr.count* u_ahb.req_wdata*}

# New flip-flops go on new leaves of their clock's tree, this many at most
# on each, as the tree builder put up to 15 sinks on a leaf of BUFx8.
set eco_leaf_sinks 14

# A new gate takes an existing signal from the net whose driver serves it
# soonest: the arrival there plus this much for each micron of wire. At the
# slow corner INVx1 slows by 6.4 ps for each fF, and a micron of signal wire
# has 0.17 fF.
set eco_wire_delay 1.0

# New paths are repaired to the released top's worst hold slack at sign-off,
# 8.9 ps at FF, not to the flow's 5 ps, so that hold is no worse than it was.
set hold_margin 9
