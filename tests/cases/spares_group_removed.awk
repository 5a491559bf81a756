# a copy of a placed DEF without one group of spares, which is read twice
# The first pass finds each group's centre from its components' places and
# takes the group whose loss leaves some other group farthest from its
# nearest remaining group, so that the spacing suffers as much as one group
# can make it. The second pass leaves that group's components out, lowers
# the component count to match, and takes their pins out of every net.

function stop(message) {
    print "spares_group_removed: " message > "/dev/stderr"
    failed = 1
    exit 1
}

function choose(    candidate, other, next_group, gap, nearest, distance, widest) {
    widest = -1
    for (candidate in members) {
        gap = 0
        for (other in members) {
            if (other == candidate)
                continue
            nearest = -1
            for (next_group in members) {
                if (next_group == candidate || next_group == other)
                    continue
                distance = sqrt((x[other] - x[next_group]) ^ 2 + (y[other] - y[next_group]) ^ 2)
                if (nearest < 0 || distance < nearest)
                    nearest = distance
            }
            if (nearest < 0 || nearest > gap)
                gap = nearest < 0 ? 1e30 : nearest
        }
        if (gap > widest || (gap == widest && candidate < group)) {
            widest = gap
            group = candidate
        }
    }
}

FNR == 1 && NR != 1 {
    choose()
    if (group == "")
        stop("no spare component")
    removed = members[group]
    print "# " group " taken out by tests/cases/spares_group_removed.awk"
}

/^COMPONENTS / {
    components = 1
}

/^END COMPONENTS/ {
    components = 0
}

FNR == NR {
    if (components && $1 == "-" && match($2, /^spare_[^_]+_[^_]+_/)) {
        if ($NF != ";" || !match($0, /\( -?[0-9]+ -?[0-9]+ \)/))
            stop("component " $2 " is not placed on one line")
        split(substr($0, RSTART + 2, RLENGTH - 4), point, " ")
        name = substr($2, 7)
        sub(/_[^_]+$/, "", name)
        count = ++members[name]
        x[name] += (point[1] - x[name]) / count
        y[name] += (point[2] - y[name]) / count
    }
    next
}

/^COMPONENTS / {
    $2 = $2 - removed
}

components && $1 == "-" && index($2, "spare_" group "_") == 1 {
    next
}

{
    gsub(" \\( spare_" group "_[^ ]+ [^ ]+ \\)", "")
    print
}
