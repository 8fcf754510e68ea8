#!/bin/sh
# Run one of the project's own checks under its key in signoff/pending (PENDING names another file)
#
# A row is the key, the items that it covers with their figures, and the reason:
#   flat-timing-func  setup:SS:scan_out[7]=-2.2ps,setup:SS:u_lane3/...held[151]$_DFF_P_/D=-0.5ps  reason
# A check that can be listed prints "MISS ITEM FIGURE BOUND" for each failing item (BOUND is >=X, <=X
# or LOW..HIGH) and "CHECK MISS" where those items are all that fail. The check stays open while every
# item that it prints is in the row, no further outside its bound than the row's figure. Anything else
# fails, a pass under a row included. Rows whose keys hold a colon are sign-off's own.
key=$1
shift
pending=${PENDING:-signoff/pending}

log=$(mktemp)
status_file=$(mktemp)
trap 'rm -f "$log" "$status_file"' EXIT

{ "$@" 2>&1; echo $? > "$status_file"; } | tee "$log"
status=$(cat "$status_file")

awk -v key="$key" -v status="$status" -v pending="$pending" '
function problem(text) {
    print "pending " key ": " text
    problems++
}

# parse_figure TEXT: sets value and unit, true for a number with an optional unit
function parse_figure(text) {
    if (!match(text, /^-?[0-9]+(\.[0-9]+)?/))
        return 0
    value = substr(text, 1, RLENGTH) + 0
    unit = substr(text, RLENGTH + 1)
    return unit ~ /^[A-Za-z%]*$/
}

# parse_bound TEXT FIGURE_UNIT: sets kind, low and high
function parse_bound(text, figure_unit,    ends) {
    if (text ~ /^>=/) {
        kind = "min"
        if (!parse_figure(substr(text, 3)))
            return 0
        low = value
    } else if (text ~ /^<=/) {
        kind = "max"
        if (!parse_figure(substr(text, 3)))
            return 0
        high = value
    } else if (split(text, ends, /\.\./) == 2) {
        kind = "band"
        if (!parse_figure(ends[1]) || (unit != "" && unit != figure_unit))
            return 0
        low = value
        if (!parse_figure(ends[2]))
            return 0
        high = value
    } else {
        return 0
    }
    return unit == "" || unit == figure_unit
}

# How far a figure lies outside its bound
function outside(figure) {
    if (kind == "min")
        return low - figure
    if (kind == "max")
        return figure - high
    if (figure < low)
        return low - figure
    if (figure > high)
        return figure - high
    return 0
}

BEGIN {
    row = 0
    while ((result = (getline line < pending)) > 0) {
        row++
        if (line ~ /^[ \t]*(#|$)/)
            continue
        fields = split(line, field)
        if (field[1] ~ /:/)
            continue
        if (fields < 3 || line !~ /^[^ \t]/) {
            problem("row " row " of " pending " is not a key, the items that it covers and a reason: " line)
            continue
        }
        if (field[1] in rows)
            problem("row " row " of " pending " lists " field[1] " a second time")
        rows[field[1]] = row
        count = split(field[2], covers, ",")
        for (i = 1; i <= count; i++) {
            if (split(covers[i], parts, "=") != 2 || parts[1] == "" || !parse_figure(parts[2])) {
                problem("row " row " of " pending ": \"" covers[i] "\" is not ITEM=FIGURE, such as setup:SS:scan_out[7]=-2.2ps")
                continue
            }
            if (field[1] != key)
                continue
            if (parts[1] in listed_value)
                problem("row " row " of " pending " names " parts[1] " twice")
            listed_value[parts[1]] = value
            listed_unit[parts[1]] = unit
            listed_text[parts[1]] = parts[2]
        }
    }
    if (result < 0)
        problem("cannot read " pending)
}

/^MISS / {
    misses++
    if (NF != 4 || !parse_figure($3)) {
        problem("a miss line does not parse: " $0)
        next
    }
    item = $2
    measured = value
    measured_unit = unit
    if (!parse_bound($4, measured_unit)) {
        problem("a miss line does not parse: " $0)
        next
    }
    if (!(item in listed_value)) {
        problem(item " misses at " $3 ", which the row does not name")
    } else if (listed_unit[item] != measured_unit) {
        problem(item " misses at " $3 ", in other units than the row'"'"'s " listed_text[item])
    } else if (outside(measured) > outside(listed_value[item]) + 1e-9) {
        problem(item " misses at " $3 ", worse than the row'"'"'s " listed_text[item])
    }
    seen[item] = 1
}

/^CHECK MISS/ {
    open_verdicts++
}

/^CHECK FAIL/ {
    errors[++error_count] = $0
}

END {
    listed = key in rows
    if (status == 0) {
        if (listed)
            problem("the check passes; remove its row from " pending)
    } else if (listed) {
        for (i = 1; i <= error_count; i++)
            problem("the check fails on more than its listed items: " errors[i])
        if (error_count == 0 && (open_verdicts == 0 || misses == 0))
            problem("the check fails without naming its failing items")
    }
    if (problems) {
        print "CHECK FAIL " key ": not as listed in " pending " (" problems (problems > 1 ? " findings" : " finding") ")"
        exit 1
    }
    if (status == 0) {
        print "CHECK PASS " key
        exit 0
    }
    if (!listed) {
        print "CHECK FAIL " key
        exit 1
    }
    for (item in listed_value)
        if (!(item in seen))
            print "pending " key ": " item " passes now; take it off the row"
    print "CHECK OPEN " key ": " misses " failing items, each as listed in " pending
}
' "$log"
