# bank gate enables qualified by a sent lookup
# The flip-flops have only an inverted output, so fetch ready, lookup valid
# and the predictor enable are joined by a NOR, and an inverter drives the
# inverted term that the gate enables and hold counts read. The scan input
# on the fetch-ready register's output stays there, so the chain keeps its
# order. The group by the lookup valid register is used, since the
# predictor enable is the latest term and a group nearer the gates leaves
# the enables short of their setup time.
set block [ord::get_db_block]

proc eco_inverted_output {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name in the layout"
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "eco: the output of $name is on no net"
    }
    return $net
}

set ready_n [eco_inverted_output {u_issue.fe_ready_clock$_SDFF_PP0_}]
set valid_n [eco_inverted_output {u_issue.lookup_valid$_SDFFE_PP0P_}]
set predictor_n [eco_inverted_output {u_csr.ctrl[0]$_SDFFE_PP1P_}]

set qualifier [eco_spare spare_band_09_nor3]
set driver [eco_spare spare_band_09_inv0]

set moved {}
foreach iterm [$ready_n getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
    }
    lappend moved $iterm
}

set sent [odb::dbNet_create $block fe_ready_gate_sent]
set sent_n [odb::dbNet_create $block fe_ready_gate_sent_n]
eco_connect $qualifier A $ready_n
eco_connect $qualifier B $valid_n
eco_connect $qualifier C $predictor_n
eco_connect $qualifier Y $sent
eco_connect $driver A $sent
eco_connect $driver Y $sent_n
foreach iterm $moved {
    $iterm disconnect
    $iterm connect $sent_n
}
puts "eco: [llength $moved] loads of [$ready_n getName] moved to fe_ready_gate_sent_n"

# The loads keep the old wires of the register's output, whose trunk runs
# on M4, and the predictor enable's output keeps its own, so that neither
# is routed again on that mask.
eco_keep_wiring $ready_n $sent_n
eco_keep_wiring $predictor_n $predictor_n
