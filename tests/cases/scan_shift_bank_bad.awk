# faults planted in a copy of the bank's netlist, which is read twice, the
# first time to find the last flip-flop of chain 5
#   chain 3   cut before its lockup latch
#   chain 5   its last flip-flop loads a constant in shift
#   chain 9   its lockup latch never opens
#   chain 12  its lockup latch is open while the clock is high

FNR == 1 {
    statement = ""
    if (NR != 1 && last_of_five == "") {
        print "no lockup latch of chain 5" > "/dev/stderr"
        exit 1
    }
}

{
    statement = statement $0 "\n"
    if ($0 !~ /;/ && $0 !~ /^endmodule/)
        next
}

FNR == NR {
    if (statement ~ / scan_lockup_5 \(/ && match(statement, /\.D\([^)]*\)/))
        last_of_five = substr(statement, RSTART + 3, RLENGTH - 4)
    statement = ""
    next
}

{
    if (statement ~ / scan_lockup_3 \(/)
        sub(/\.D\([^)]*\)/, ".D()", statement)
    else if (statement ~ / scan_lockup_9 \(/)
        sub(/\.CLK\([^)]*\)/, ".CLK(1'b1)", statement)
    else if (statement ~ / scan_lockup_12 \(/)
        sub(/^ DLL/, " DHL", statement)
    else if (statement ~ /^ SDFH/ && index(statement, ".QN(" last_of_five ")")) {
        sub(/\.SE\([^)]*\)/, ".SE(1'b0)", statement)
        sub(/\.D\([^)]*\)/, ".D(1'b1)", statement)
    }
    printf "%s", statement
    statement = ""
}
