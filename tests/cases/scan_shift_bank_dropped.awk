# a copy of the bank's netlist with one flip-flop dropped from chain 7, which
# is read twice
# The first pass walks chain 7 back from its lockup latch to the first
# flip-flop, at least 300 places back, whose output feeds the next
# flip-flop's scan input without a buffer between them. The second pass
# leaves that flip-flop out and hands its scan input on to the next one.

BEGIN {
    chain = 7
    depth = 300
}

function pin(name) {
    if (!match(statement, "\\." name "\\([^)]*\\)"))
        return ""
    return substr(statement, RSTART + length(name) + 2, RLENGTH - length(name) - 3)
}

function stop(message) {
    print "scan_shift_bank_dropped: " message > "/dev/stderr"
    failed = 1
    exit 1
}

function choose(    net, successor, direct, steps) {
    if (latch_input == "")
        stop("no lockup latch of chain " chain)
    net = latch_input
    successor = ""
    direct = 1
    steps = 0
    while (steps < 100000) {
        if (net in flop_of_output) {
            flop = flop_of_output[net]
            steps++
            if (steps >= depth && direct && successor != "") {
                dropped = flop
                following = successor
                return
            }
            successor = flop
            direct = 1
            net = scan_input[flop]
        } else if (net in buffered) {
            net = buffered[net]
            direct = 0
        } else {
            stop("chain " chain " ends " steps " flip-flops before its lockup latch")
        }
    }
    stop("chain " chain " does not end")
}

FNR == 1 {
    statement = ""
    if (NR != 1) {
        choose()
        print "// chain " chain " without " dropped ", by tests/cases/scan_shift_bank_dropped.awk"
    }
}

{
    statement = statement $0 "\n"
    if ($0 !~ /;/ && $0 !~ /^endmodule/)
        next
    split(statement, words, " ")
}

FNR == NR {
    if (words[1] ~ /^SDFH/) {
        scan_input[words[2]] = pin("SI")
        output[words[2]] = pin("QN")
        flop_of_output[pin("QN")] = words[2]
    } else if (words[1] ~ /^(BUF|HB|INV|CKINV)/) {
        buffered[pin("Y")] = pin("A")
    } else if (words[2] == "scan_lockup_" chain) {
        latch_input = pin("D")
    }
    statement = ""
    next
}

{
    if (words[1] ~ /^SDFH/ && words[2] == dropped) {
        statement = ""
        next
    }
    if (words[1] ~ /^SDFH/ && words[2] == following) {
        old = ".SI(" output[dropped] ")"
        at = index(statement, old)
        if (!at)
            stop(following " does not take " old)
        statement = substr(statement, 1, at - 1) ".SI(" scan_input[dropped] ")" substr(statement, at + length(old))
        reconnected = 1
    }
    printf "%s", statement
    statement = ""
}

END {
    if (!failed && !reconnected)
        stop("the flip-flop after " dropped " was not found")
}
