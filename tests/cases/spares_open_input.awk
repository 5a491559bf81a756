# a copy of a placed DEF with one spare input taken off its tie net, which
# is read twice
# The first pass finds the first net that a spare tie cell drives and the
# first spare input on it; the second leaves that input out of the net.

function stop(message) {
    print "spares_open_input: " message > "/dev/stderr"
    failed = 1
    exit 1
}

FNR == 1 && NR != 1 {
    if (taken == "")
        stop("no spare input on a spare tie net")
    print "# " instance " " pin " taken out by tests/cases/spares_open_input.awk"
}

/^NETS / {
    nets = 1
}

/^END NETS/ {
    nets = 0
}

FNR == NR {
    if (nets && taken == "") {
        statement = ($1 == "-") ? $0 : statement " " $0
        if ($NF == ";" && statement ~ /\( spare_[^ ]*_tie [^ ]+ \)/) {
            count = split(statement, words, " ")
            for (position = 1; position + 3 <= count; position++) {
                if (words[position] == "(" && words[position + 1] ~ /^spare_/ && words[position + 1] !~ /_tie$/ && words[position + 3] == ")") {
                    net = words[2]
                    instance = words[position + 1]
                    pin = words[position + 2]
                    taken = "( " instance " " pin " )"
                    break
                }
            }
        }
    }
    next
}

nets && $1 == "-" {
    current = $2
}

nets && current == net && !removed && index($0, taken) {
    at = index($0, taken)
    $0 = substr($0, 1, at - 1) substr($0, at + length(taken) + 1)
    removed = 1
}

{
    print
}

END {
    if (!failed && !removed)
        stop("the input " taken " of net " net " was not found again")
}
