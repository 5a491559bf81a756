# a copy of a level's settings with a spare member written after the brace
# that closes spare_members, where it is a command of its own and the flow
# never sees it

function stop(message) {
    print "spares_settings_stray: " message > "/dev/stderr"
    failed = 1
    exit 1
}

BEGIN {
    stray = "and AND2x2_ASAP7_75t_R"
    print "# " stray " planted by tests/cases/spares_settings_stray.awk"
}

{
    print
}

/^set spare_members \{/ {
    members = 1
}

members && /^\}/ {
    print "    " stray
    members = 0
    planted = 1
}

END {
    if (!failed && !planted)
        stop("no spare_members list in " FILENAME)
}
