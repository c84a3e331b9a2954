#!/usr/bin/env bash
# Scan shift simulation self-test

set -uo pipefail
cd "$(dirname "$0")/.."

design=${1:-build/flow2/stitch/stitch.odb}
chains=${2:-build/flow2/stitch/chains.txt}
broken_chain=5
work=build/scan_sim
passed=0
failed=0
started=$(date +%s)

record() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "test: $2 PASS"
    else
        failed=$((failed + 1))
        echo "test: $2 FAIL"
    fi
}

finish() {
    echo "test: $(($(date +%s) - started)) s"
    echo "$passed passed, $failed failed"
    [ "$failed" = 0 ] && [ "$passed" -gt 0 ]
    exit
}

for file in "$design" "$chains"; do
    if [ ! -f "$file" ]; then
        record fail "missing $file"
        finish
    fi
done

# write the netlist to break
netlist=$design
mkdir -p $work/good $work/broken
if [[ $design == *.odb ]]; then
    netlist=$work/broken/stitched.v
    rm -f "$netlist"
    printf 'read_db {%s}\nwrite_verilog {%s}\n' "$design" "$netlist" > $work/broken/write_netlist.tcl
    openroad -no_init -exit $work/broken/write_netlist.tcl > $work/broken/write_netlist.log 2>&1
fi
if [ ! -s "$netlist" ]; then
    record fail "netlist of $design written"
    finish
fi

# cut one flop out of one chain
echo "test: breaking chain $broken_chain"
if ! python3 tests/cases/break_scan_chain.py "$netlist" "$chains" $work/broken/netlist.v --chain $broken_chain; then
    record fail "broken copy written"
    finish
fi

# simulate both at once
echo "test: simulating $design and $work/broken/netlist.v"
bash scripts/scan_shift_sim.sh "$design" "$chains" $work/good > $work/good.log 2>&1 &
good_job=$!
bash scripts/scan_shift_sim.sh $work/broken/netlist.v "$chains" $work/broken/run > $work/broken.log 2>&1 &
broken_job=$!
wait $good_job
good_status=$?
wait $broken_job
broken_status=$?

# the stitched design must pass
if [ "$good_status" = 0 ]; then
    grep '^scan shift: .* chains' $work/good.log | sed 's/^/    /'
    record pass "stitched design: every chain shifts"
else
    grep '^FAIL' $work/good.log | head -10 | sed 's/^/    /'
    record fail "stitched design: every chain shifts"
fi

# the broken copy must fail on its chain only
if [ "$broken_status" = 0 ]; then
    record fail "broken copy: check passed a chain that skips a flop"
    finish
fi
grep "^FAIL" $work/broken.log | sed 's/^/    /'
for stage in structure shift; do
    if grep -q "^FAIL chain $broken_chain $stage:" $work/broken.log; then
        record pass "broken copy: $stage fails on chain $broken_chain"
    else
        record fail "broken copy: $stage fails on chain $broken_chain"
    fi
done
others=$(grep '^FAIL' $work/broken.log | grep -vc "^FAIL chain $broken_chain ")
if [ "$others" = 0 ]; then
    record pass "broken copy: other chains unaffected"
else
    record fail "broken copy: $others other failures"
fi

finish
