#!/bin/sh
# Check the Murphi models with rumur. Each model must pass as written, and
# each variant with one correction switched off must fail with its own message,
# which shows that the check can see that fault.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD:-$root/build/model/murphi}
threads=${MODEL_THREADS:-2}
limit=300
mkdir -p "$work"

command -v rumur >/dev/null || { echo "FAIL rumur is not installed (apt-get install rumur)"; exit 1; }
command -v cc >/dev/null || { echo "FAIL no C compiler"; exit 1; }

failures=0

# check NAME SOURCE EXPECT: EXPECT is "pass" or part of the failure message
check() {
    name=$1
    source=$2
    expect=$3
    log=$work/$name.log

    if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
            --output "$work/$name.c" "$source" >"$log" 2>&1; then
        echo "FAIL $name: rumur could not read the model"
        failures=$((failures + 1))
        return
    fi
    if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >>"$log" 2>&1; then
        echo "FAIL $name: the verifier does not compile"
        failures=$((failures + 1))
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$work/$name" >"$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: no answer within $limit s"
        failures=$((failures + 1))
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
            echo "PASS $name: ${states:-?} states in $seconds s"
        else
            echo "FAIL $name: $(grep -m 1 -A 2 'error trace for' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')"
            failures=$((failures + 1))
        fi
    else
        if [ "$status" -ne 0 ] && grep -q "$expect" "$log"; then
            echo "PASS $name: fails as expected ($expect)"
        else
            echo "FAIL $name: expected the failure \"$expect\""
            failures=$((failures + 1))
        fi
    fi
}

# variant NAME MODEL SWITCH: a copy of MODEL with SWITCH set to false
variant() {
    sed "s/^\(  $3:\) true;/\1 false;/" "$here/$2.m" >"$work/$1.m"
    if cmp -s "$here/$2.m" "$work/$1.m"; then
        echo "FAIL $1: switch $3 not found in $2.m"
        failures=$((failures + 1))
        return 1
    fi
}

check pairing "$here/pairing.m" pass
variant pairing_no_trailing pairing FIX_TRAILING &&
    check pairing_no_trailing "$work/pairing_no_trailing.m" "Execute retired by a reply to another message"
variant pairing_no_open_query pairing FIX_OPEN_QUERY &&
    check pairing_no_open_query "$work/pairing_no_open_query.m" "Query error from another message"

check pipeline "$here/pipeline.m" pass
variant pipeline_no_o6 pipeline BYPASS_O6 &&
    check pipeline_no_o6 "$work/pipeline_no_o6.m" "Assertion failed"
variant pipeline_no_head_w4 pipeline HEAD_BYPASS_W4 &&
    check pipeline_no_head_w4 "$work/pipeline_no_head_w4.m" "R5 pops from a stale ring head"
variant pipeline_no_first pipeline FIRST_BYPASS &&
    check pipeline_no_first "$work/pipeline_no_first.m" "push judges the ring by a head"

if [ "$failures" -ne 0 ]; then
    echo "MODEL FAIL ($failures)"
    exit 1
fi
echo "MODEL PASS"
