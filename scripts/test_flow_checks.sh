#!/bin/bash
# Flow stage checks on bad inputs

set -u
cd "$(dirname "$0")/.."

placed=${1:-build/flow/place/place.odb}
work=build/checks/flow_checks
mkdir -p $work
passed=0
failed=0

if [ ! -f "$placed" ]; then
    echo "test: no placed database at $placed FAIL"
    echo "0 passed, 1 failed"
    exit 1
fi

# run one case and report whether a stage check stopped it
run_case() {
    FLOW_CHECK_CASE=$1 FLOW_IN=$placed FLOW_SDC=constraints/grouse_crr_func.sdc FLOW_KIT=build/flow/kit \
        FLOW_RULES=build/flow/rules FLOW_OUT=$work FLOW_TOP=grouse_crr \
        timeout 600 openroad -no_init -exit tests/cases/flow_checks_bad.tcl >$work/$1.log 2>&1
}

# the good database must pass every check
echo "test: good database"
if run_case good && grep -q "case good: no check failed" $work/good.log; then
    echo "test: good: all checks pass PASS"
    passed=$((passed + 1))
else
    echo "test: good: a check failed on the placed database FAIL"
    failed=$((failed + 1))
fi

# each bad case must stop with the matching message
for entry in "unmatched:match nothing" "unconstrained:unconstrained|set-up is incomplete" \
             "rotated_macro:is rotated" "open_supply:supply pins are unconnected"; do
    name=${entry%%:*}
    message=${entry#*:}
    echo "test: $name"
    if ! run_case $name && grep -Eq "checks: .*($message)" $work/$name.log \
        && ! grep -q "no check failed" $work/$name.log; then
        echo "test: $name: caught PASS"
        passed=$((passed + 1))
    else
        echo "test: $name: not caught FAIL"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
