# The fix of release 1.2.1 is made in metal alone on the top's released
# layout, with the top's own settings.
source [file join [file dirname [info script]] meander_btb.tcl]

# the released layout, as its final stage wrote it, and the change
set eco_start build/meander_btb/final.def
set eco_change eco/bank_gate_ready.tcl
set eco_used_spares eco/used_spares.csv

# The changed nets are short and lie inside the band, so they are routed on
# the lower metals and every mask above them is held.
set eco_signal_layers M2-M3

# Old wires of a kept net are trimmed on these layers only, and a branch
# to its new pins ends on a kept wire of these layers.
set eco_trim_layers {M1 V1 M2 V2 M3}
set eco_anchor_layers {M2 M3}

# The router's check of a routed layout stands with the tool.
source tools/meander_btb_eco_route_check.tcl
