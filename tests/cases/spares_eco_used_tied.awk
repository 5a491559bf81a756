# a copy of a fix's DEF in which the first used spare of the list has its
# first input, in net order, put back on its group's tie net
# The list of used spares is read first, then the DEF twice. The first pass
# finds the spare's input, which is any of its pins on a net other than its
# listed output net, and the tie net that its group's tie cell drives. The
# second moves that input from its net to the tie net.

function stop(message) {
    print "spares_eco_used_tied: " message > "/dev/stderr"
    failed = 1
    exit 1
}

FILENAME == ARGV[1] {
    if (FNR == 1 && $0 != "instance,cell,output_net,function")
        stop(FILENAME " does not begin with instance,cell,output_net,function")
    if (FNR > 1 && instance == "" && $0 !~ /^#/ && NF) {
        split($0, fields, ",")
        instance = fields[1]
        output = fields[3]
        tie = instance
        sub(/_[^_]+$/, "_tie", tie)
    }
    next
}

FNR == 1 {
    pass++
    if (instance == "")
        stop("no used spare in " ARGV[1])
    if (pass == 2) {
        if (pin == "")
            stop("no input of " instance " off its listed output net " output)
        if (tie_net == "")
            stop("no net driven by " tie)
        if (net == tie_net)
            stop(instance " " pin " is on the tie net " tie_net " already")
        taken = "( " instance " " pin " )"
        print "# " instance " " pin " left on the tie net " tie_net " planted by tests/cases/spares_eco_used_tied.awk"
    }
}

/^NETS / {
    nets = 1
}

/^END NETS/ {
    nets = 0
}

nets && $1 == "-" {
    current = $2
}

pass == 1 {
    if (nets && index($0, "( " tie " "))
        tie_net = current
    if (nets && pin == "" && index($0, "( " instance " ")) {
        plain = current
        gsub(/\\/, "", plain)
        rest = $0
        while (plain != output && pin == "" && (at = index(rest, "( " instance " "))) {
            rest = substr(rest, at + length(instance) + 3)
            split(rest, words, " ")
            if (words[2] == ")") {
                pin = words[1]
                net = current
            }
        }
    }
    next
}

nets && current == net && !removed && index($0, taken) {
    at = index($0, taken)
    $0 = substr($0, 1, at - 1) substr($0, at + length(taken) + 1)
    removed = 1
}

nets && $1 == "-" && $2 == tie_net && !added {
    at = index($0, "- " tie_net " ") + length(tie_net) + 2
    $0 = substr($0, 1, at) taken " " substr($0, at + 1)
    added = 1
}

{
    print
}

END {
    if (!failed && !(removed && added))
        stop("the input " taken " was not moved from " net " to " tie_net)
}
