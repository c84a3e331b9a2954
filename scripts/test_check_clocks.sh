#!/usr/bin/env bash
# Clock check test

set -u
cd "$(dirname "$0")/.."

good=${1:-build/flow2/cts/cts.odb}
placed=${2:-build/flow/place/place.odb}
spef=${3:-}

# A routed database is measured on its extracted wires, and the late leaf copy reads the same file.
spef_args=()
if [ -n "$spef" ]; then
    spef_args=(--spef ss="$spef" --spef ff="$spef")
fi
work=build/checks/clocks
mkdir -p $work
passed=0
failed=0

record() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "test_check_clocks: PASS $2"
    else
        failed=$((failed + 1))
        echo "test_check_clocks: FAIL $2"
    fi
}

# count the lines of a check's output that match a pattern
count() {
    grep -Ec "$1" "$2"
}

# the good database must pass at every corner and mode
echo "test_check_clocks: checking $good"
scripts/check_clocks.sh "$good" "${spef_args[@]}" --out $work/good > $work/good.out 2>&1
status=$?
grep -E "(skew|offset|insertion against) .* (PASS|FAIL)$|ERROR" $work/good.out
if [ $status -eq 0 ] && [ "$(count ' FAIL$|ERROR' $work/good.out)" -eq 0 ] \
    && grep -q "^result PASS" $work/good/clocks.txt; then
    record pass "good database passes"
else
    record fail "good database passes (exit $status, see $work/good.out)"
fi

# build the database with one late leaf net on host_clk
echo "test_check_clocks: delaying one leaf net of $good"
bad=$work/clocks_late_leaf.odb
if CLOCKS_GOOD="$good" CLOCKS_BAD=$bad openroad -no_init -exit tests/cases/clocks_late_leaf.tcl \
        > $work/clocks_late_leaf_make.log 2>&1 && [ -f $bad ]; then
    grep "^clocks_late_leaf:" $work/clocks_late_leaf_make.log
    sed -n 's/^clocks_late_leaf: delayed //p' $work/clocks_late_leaf_make.log | tr ' ' '\n' > $work/clocks_late_leaf.pins

    # The host skew and port register offset must fail at every corner and mode, with the delayed flops named, and
    # the insertion balance and everything measured must be unaffected.
    scripts/check_clocks.sh $bad "${spef_args[@]}" --out $work/clocks_late_leaf > $work/clocks_late_leaf.out 2>&1
    status=$?
    grep -E "host_clk (skew|port register offset|insertion against) .* (PASS|FAIL)$|ERROR" $work/clocks_late_leaf.out
    sessions=$(count "^check_clocks: starting " $work/clocks_late_leaf.out)
    skew=$(count "host_clk skew .* FAIL$" $work/clocks_late_leaf.out)
    offset=$(count "host_clk port register offset .* FAIL$" $work/clocks_late_leaf.out)
    balance=$(count "insertion against core_clk .* PASS$" $work/clocks_late_leaf.out)
    named=$(grep -E "^check_clocks:     port " $work/clocks_late_leaf.out | grep -cFf $work/clocks_late_leaf.pins)
    errors=$(count "ERROR" $work/clocks_late_leaf.out)
    echo "test_check_clocks: $sessions sessions, host skew failed in $skew, port offset in $offset," \
        "balance passed in $balance, $named delayed flops listed, $errors errors"
    if [ $status -ne 0 ] && [ $sessions -ge 4 ] && [ $skew -eq $sessions ] && [ $offset -eq $sessions ] \
        && [ $balance -eq $sessions ] && [ $named -ge $sessions ] && [ $errors -eq 0 ]; then
        record pass "late leaf fails on host_clk skew and port register offset"
    else
        record fail "late leaf fails on host_clk skew and port register offset (exit $status)"
    fi
else
    record fail "could not build the late leaf database (see $work/clocks_late_leaf_make.log)"
fi

# a placed database has no tree to measure
echo "test_check_clocks: checking $placed"
scripts/check_clocks.sh "$placed" --out $work/no_tree > $work/no_tree.out 2>&1
status=$?
grep -m 1 "ERROR" $work/no_tree.out
if [ $status -ne 0 ] && grep -q "ERROR no clock tree" $work/no_tree.out; then
    record pass "placed database fails with no clock tree"
else
    record fail "placed database fails with no clock tree (exit $status)"
fi

# a SPEF that can't be read stops the check
scripts/check_clocks.sh "$good" --spef ss=$work/missing.spef --out $work/missing_spef > $work/missing_spef.out 2>&1
status=$?
grep "ERROR" $work/missing_spef.out
if [ $status -ne 0 ] && grep -q "ERROR can't read SPEF" $work/missing_spef.out; then
    record pass "missing SPEF fails"
else
    record fail "missing SPEF fails (exit $status)"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
