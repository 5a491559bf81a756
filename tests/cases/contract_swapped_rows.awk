# rows 13 and 14 of the bank's pin table change places
BEGIN {
    FS = ","
}

$1 == 13 {
    held = $0
    next
}

{
    print
}

$1 == 14 {
    print held
}
