#!/usr/bin/env bash
# Lane and array unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
vectors="$root/tests/cases/fp64_vectors.hex"
bad_vectors="$root/tests/cases/fp64_vectors_bad.hex"
lanes_list="4 3 2"
simulator=verilator
self_test=0

usage() {
    echo "usage: $0 [--vectors FILE] [--lanes \"4 3 2\"] [--icarus] [--self-test]"
    echo "  --self-test  run the vector file with one wrong expected value and pass only if"
    echo "               the testbench reports exactly that failure for every lane count"
}

while [ $# -gt 0 ]; do
    case "$1" in
        --vectors) vectors=$(realpath "$2"); shift 2 ;;
        --lanes) lanes_list="$2"; shift 2 ;;
        --icarus) simulator=icarus; shift ;;
        --self-test) self_test=1; vectors="$bad_vectors"; shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
done

if [ ! -f "$vectors" ]; then
    echo "FAIL: vector file $vectors not found"
    echo "0 passed, 1 failed"
    exit 1
fi

sources=(
    "$root/tb/unit/crr_array_tb.sv"
    "$root/rtl/crr_array.sv"
    "$root/rtl/crr_lane.sv"
    "$root/rtl/crr_fp64_add.sv"
    "$root/rtl/crr_int64_alu.sv"
    "$root/rtl/crr_clock_gate.sv"
    "$root/tb/models/ICGx2_ASAP7_75t_L.sv"
)

total_passed=0
total_failed=0

for lanes in $lanes_list; do
    work="$root/build/unit/$simulator/lanes$lanes"
    mkdir -p "$work"
    echo "== LANES=$lanes: building with $simulator in ${work#$root/}"

    # build
    if [ "$simulator" = verilator ]; then
        verilator --binary --timing -j 4 -Wno-fatal --top-module crr_array_tb \
            -GLANES="$lanes" --Mdir "$work" -o sim "${sources[@]}" > "$work/build.log" 2>&1 \
            || { echo "FAIL: build, see $work/build.log"; total_failed=$((total_failed + 1)); continue; }
        run=("$work/sim")
    else
        iverilog -g2012 -P crr_array_tb.LANES="$lanes" -s crr_array_tb -o "$work/sim.vvp" \
            "${sources[@]}" > "$work/build.log" 2>&1 \
            || { echo "FAIL: build, see $work/build.log"; total_failed=$((total_failed + 1)); continue; }
        run=(vvp -n "$work/sim.vvp")
    fi

    # simulate
    echo "== LANES=$lanes: running $(basename "$vectors")"
    "${run[@]}" +vectors="$vectors" 2>&1 | tee "$work/run.log" | grep -v -e '^- ' -e '\$finish'

    # collect the counts
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -1 || true)
    if [ -z "$summary" ]; then
        echo "FAIL: LANES=$lanes gave no result line"
        total_failed=$((total_failed + 1))
        continue
    fi
    passed=$(echo "$summary" | awk '{print $1}')
    failed=$(echo "$summary" | awk '{print $3}')

    # In the self-test the single planted error is the pass condition.
    if [ "$self_test" = 1 ]; then
        if [ "$failed" = 1 ]; then
            echo "LANES=$lanes: the wrong vector was caught"
            total_passed=$((total_passed + 1))
        else
            echo "FAIL: LANES=$lanes reported $failed failures, expected exactly 1"
            total_failed=$((total_failed + 1))
        fi
    else
        total_passed=$((total_passed + passed))
        total_failed=$((total_failed + failed))
    fi
done

echo "${total_passed} passed, ${total_failed} failed"
[ "$total_failed" = 0 ] && [ "$total_passed" -gt 0 ]
