#!/bin/bash
# Floorplan check self-test

set -euo pipefail
cd "$(dirname "$0")/.."

placed=${1:-build/flow/place/place.odb}
shift || true
work=build/checks/floorplan_test
check() {
    openroad -exit -no_init -python scripts/check_floorplan.py "$@" 2>&1 | grep -v '^OpenROAD\|^Features\|license'
}

# make the bad copies
if [ ! -f "$placed" ]; then
    echo "test: no placed database at $placed FAIL"
    exit 1
fi
mkdir -p $work
openroad -exit -no_init -python tests/cases/make_bad_floorplan.py "$placed" $work

# the checks under test must pass on the placed database
echo "test: checking $placed"
check "$placed" "$@" >$work/placed.log || true
for name in "macro rotation" "pin sides" "pin layers" "clock pin tracks"; do
    if ! grep -q "^$name: .* PASS$" $work/placed.log; then
        echo "test: '$name' does not pass on $placed, so the bad copies prove nothing FAIL"
        exit 1
    fi
done

# each bad copy must fail on its own fault
status=0
for case in "rotated_macro:macro rotation" "moved_pin:pin sides" "clock_on_m5:pin layers" \
        "clock_on_reserved:clock pin tracks"; do
    copy=${case%%:*}
    name=${case#*:}
    echo "test: checking $work/$copy.odb, expecting '$name' to fail"
    if check $work/$copy.odb "$@" >$work/$copy.log; then
        echo "test: $copy passed the floorplan check FAIL"
        status=1
    elif ! grep -q "^$name: .* FAIL$" $work/$copy.log; then
        echo "test: $copy failed, but not on '$name' FAIL"
        status=1
    else
        grep "^$name: " $work/$copy.log
        echo "test: $copy rejected PASS"
    fi
done
exit $status
