# Clock insertion delay table from the clock reports of each corner

BEGIN {
    printf "%-8s %-9s %-10s %6s %8s %8s %8s\n", "corner", "clock", "sinks", "pins", "min", "mean", "max"
}

$3 == "registers" || $3 == "srams" {
    if (NF == 4 && $4 == 0) {
        printf "%-8s %-9s %-10s %6d %8s %8s %8s\n", $1, $2, $3, 0, "-", "-", "-"
    } else if (NF == 7) {
        printf "%-8s %-9s %-10s %6d %8.1f %8.1f %8.1f\n", $1, $2, $3, $4, $5, $6, $7
    } else {
        bad = bad FILENAME ":" FNR " "
    }
    rows++
    next
}

$3 == "budget_origin" {
    next
}

{
    bad = bad FILENAME ":" FNR " "
}

END {
    if (bad != "" || rows == 0) {
        print "clock table: unread lines " bad > "/dev/stderr"
        exit 1
    }
    print ""
    print "Times in ps from the edge at the clock port to the clock pins, midway between early and late"
    print "arrival, on the extracted wires with 5% derates. Registers exclude the SRAMs, which are listed apart."
}
