#!/usr/bin/env bash
# Top-level testbench runner
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/tb"
period_ns=0.909
only=""

usage() {
    echo "usage: $0 [--only NAME] [--period NS] [--work DIR]"
    echo "  builds the bench of design.json with Verilator in DIR (default build/tb/) and runs each of its plusargs entries"
}

while [ $# -gt 0 ]; do
    case "$1" in
        --only) only="$2"; shift 2 ;;
        --period) period_ns="$2"; shift 2 ;;
        --work) work=$(mkdir -p "$2" && cd "$2" && pwd); shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) usage; exit 2 ;;
    esac
done

cd "$root" || exit 2
mkdir -p "$work/logs"

# read the file lists and runs from design.json
mapfile -t rtl_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# build
echo "== building $top in ${work#$root/}"
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module "$top" \
        --Mdir "$work/obj" -o sim "${rtl_files[@]}" rtl/sim/*.sv tb/models/*.sv "${bench_files[@]}" \
        > "$work/build.log" 2>&1; then
    grep -m 20 '%Error' "$work/build.log"
    echo "FAIL: build, see ${work#$root/}/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi

# run each entry from the project root
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
    if [ -n "$only" ] && [[ "$name" != *"$only"* ]]; then
        continue
    fi
    log="$work/logs/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$work/obj/sim" $run +period_ns="$period_ns" > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        passed=$((passed + 1))
        printf 'PASS  %-24s %6.2f s  %s\n' "$name" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    else
        failed=$((failed + 1))
        printf 'FAIL  %-24s %6.2f s  see %s\n' "$name" "$seconds" "${log#$root/}"
        grep -m 3 -e '^ERROR' -e '%Error' "$log" | sed 's/^/      /'
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
