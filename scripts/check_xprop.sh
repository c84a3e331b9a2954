#!/usr/bin/env bash
# Four-state unknown check
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

rtl=${1:-rtl}
work=${2:-build/checks/xprop}
rtl=${rtl%/}

fail() {
    echo "FAIL: $1"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in python3 iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

# collect the sources, taking the design files from the RTL folder
mapfile -t listed < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
[ "${#listed[@]}" -gt 0 ] || fail "no design files in design.json"
sources=()
for file in "${listed[@]}"; do
    sources+=("$rtl/${file#rtl/}")
done
models=("$rtl"/sim/*.sv)
[ -f "${models[0]}" ] || fail "no macro models in $rtl/sim"
sources+=("${models[@]}" tb/models/ICGx2_ASAP7_75t_L.sv tests/cases/xprop_tb.sv)
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# build
mkdir -p "$work"
rm -f "$work/sim.vvp" "$work/run.log"
echo "xprop: compiling ${#sources[@]} files from $rtl into $work"
if ! iverilog -g2012 -s crr_xprop_tb -o "$work/sim.vvp" "${sources[@]}" > "$work/build.log" 2>&1; then
    grep -v 'cannot be synthesized' "$work/build.log" | head -20
    fail "compile, see $work/build.log"
fi

# run
echo "xprop: running"
timeout 60 vvp -n "$work/sim.vvp" 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
[ "$status" != 124 ] || fail "time-out, see $work/run.log"

# Count RTL assertion errors too, since an unknown condition fails an immediate assertion.
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -1)
[ -n "$summary" ] || fail "no result line (exit $status), see $work/run.log"
passed=$(echo "$summary" | awk '{print $1}')
failed=$(echo "$summary" | awk '{print $3}')
assertions=$(grep -c '^ERROR' "$work/run.log")
if [ "$assertions" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS RTL assertions: none failed"
else
    failed=$((failed + 1))
    echo "FAIL RTL assertions: $assertions failed"
fi
if [ "$failed" = 0 ] && [ "$status" != 0 ]; then
    failed=1
    echo "FAIL simulator exit $status"
fi

echo "xprop: $rtl, $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
