#!/usr/bin/env bash
# Rule check test

set -u
cd "$(dirname "$0")/.."
work=build/checks/rules
mkdir -p "$work"
passed=0
failed=0
skipped=0

run_openroad() {
    openroad -exit -no_init -python "$@" 2>&1
}

# print the counts of one check log as "1:N 2:N 3:N"
counts() {
    local line
    line=""
    for rule in 1 2 3; do
        line="$line $rule:$(sed -n "s/^rule $rule: count \([0-9]*\) .*/\1/p" "$1")"
    done
    echo $line
}

record() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

# run the cases on one good database
# Every case must fail the check with a higher count in its own rule and the other counts unchanged.
run_cases() {
    local good=$1 label=$2 expect_clean=$3
    local log=$work/${label}_good.log
    echo "test_check_rules: checking $good"
    run_openroad scripts/check_rules.py "$good" --report "$work/${label}_good.rpt" > "$log"
    local status=$?
    local baseline
    baseline=$(counts "$log")
    echo "test_check_rules: $label counts $baseline, exit $status"
    if [ "$expect_clean" = yes ]; then
        if [ $status -eq 0 ] && [ "$baseline" = "1:0 2:0 3:0" ] \
            && grep -q "^result PASS" "$work/${label}_good.rpt"; then
            record pass "$label: good database passes"
        else
            record fail "$label: good database passes"
        fi
    fi

    for entry in "trunk_m3 1" "padding_abut 2" "wide_landing 3" "reserved_stack 3"; do
        set -- $entry
        local case=$1 rule=$2
        local bad=$work/${label}_${case}.odb
        run_openroad "tests/cases/rules_${case}.py" "$good" "$bad" > "$work/${label}_${case}_make.log"
        status=$?
        if [ $status -eq 3 ]; then
            skipped=$((skipped + 1))
            echo "SKIP $label $case: $(tail -n 1 "$work/${label}_${case}_make.log")"
            continue
        elif [ $status -ne 0 ]; then
            record fail "$label $case: could not build the bad database (see $work/${label}_${case}_make.log)"
            continue
        fi
        run_openroad scripts/check_rules.py "$bad" > "$work/${label}_${case}.log"
        status=$?
        local found
        found=$(counts "$work/${label}_${case}.log")
        local raised=no
        for pair in $baseline; do
            local number=${pair%%:*} before=${pair#*:} after
            after=$(echo "$found" | tr ' ' '\n' | sed -n "s/^$number://p")
            if [ "$number" = "$rule" ] && [ -n "$after" ] && [ -n "$before" ] && [ "$after" -gt "$before" ]; then
                raised=yes
            elif [ "$number" != "$rule" ] && [ "$after" != "$before" ]; then
                raised=other
                break
            fi
        done
        if [ $status -ne 0 ] && [ "$raised" = yes ] \
            && grep -q "^check_rules: FAIL in .*rule $rule" "$work/${label}_${case}.log"; then
            record pass "$label $case: rule $rule fails ($found)"
        else
            record fail "$label $case: expected rule $rule to fail, got exit $status and $found"
        fi
    done
}

# build the small routed block
echo "test_check_rules: building $work/base.odb"
if run_openroad tests/cases/rules_base_db.py "$work/base.odb" > "$work/base_db.log"; then
    run_cases "$work/base.odb" base yes
else
    record fail "base: could not build the small block (see $work/base_db.log)"
fi

# see rule 1 called not applicable, not passed, on the small block without its signal wires
if run_openroad tests/cases/rules_unrouted.py "$work/base.odb" "$work/unrouted.odb" > "$work/unrouted_make.log"; then
    run_openroad scripts/check_rules.py "$work/unrouted.odb" --report "$work/unrouted.rpt" > "$work/unrouted.log"
    if grep -q "^rule 1: not applicable" "$work/unrouted.log" && ! grep -q "^rule 1: count" "$work/unrouted.log" \
        && grep -q "^rule 1 .*: not applicable" "$work/unrouted.rpt"; then
        record pass "unrouted: rule 1 not applicable"
    else
        record fail "unrouted: rule 1 not applicable (see $work/unrouted.log)"
    fi
else
    record fail "unrouted: could not strip the small block (see $work/unrouted_make.log)"
fi

# repeat on each flow database given
for database in "$@"; do
    if [ -f "$database" ]; then
        run_cases "$database" "$(basename "$database" .odb)" no
    else
        record fail "$database: no such database"
    fi
done

if [ $skipped -gt 0 ]; then
    echo "$passed passed, $failed failed, $skipped skipped"
else
    echo "$passed passed, $failed failed"
fi
[ $failed -eq 0 ]
