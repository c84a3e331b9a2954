#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: scripts/scan_shift_sim.sh NETLIST_OR_ODB CHAINS_TXT [WORK_DIR]"
    exit 2
fi
design=$1
chains=$2
work=${3:-build/scan_sim/run}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
compile_limit=300
run_limit=600
started=$(date +%s)

fail() {
    echo "FAIL: $1"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in python3 iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$design" "$chains"; do
    [ -f "$file" ] || fail "missing $file"
done

# Use the kit models where they lie. dff.v is left out because it redefines the DFFHQN cells of the SEQ file.
models=(
    "$kit_models"/asap7sc7p5t_SEQ_RVT_TT_220101.v
    "$kit_models"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
    "$kit_models"/asap7sc7p5t_AO_RVT_TT_201020.v
    "$kit_models"/asap7sc7p5t_OA_RVT_TT_201020.v
    "$kit_models"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    "$kit_models"/empty.v
    rtl/sim/fakeram_256x128.sv
    rtl/sim/fakeregfile_128x64.sv
    rtl/sim/fakeregfile_64x64.sv
)
for file in "${models[@]}"; do
    [ -f "$file" ] || fail "missing model $file"
done

mkdir -p "$work"
rm -f "$work/netlist.v" "$work/bench.sv" "$work/cells.v" "$work/models.txt" "$work/sim.vvp" "$work/run.log"

# write the netlist of a database
netlist=$design
if [[ $design == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad not found"
    netlist=$work/netlist.v
    cat > "$work/write_netlist.tcl" << EOF
read_db {$design}
write_verilog {$netlist}
EOF
    echo "scan shift: writing the netlist of $design"
    if ! timeout "$compile_limit" openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || [ ! -s "$netlist" ]; then
        tail -5 "$work/write_netlist.log"
        fail "netlist not written, see $work/write_netlist.log"
    fi
fi

# check the chains against the netlist and write the testbench
echo "scan shift: checking $chains against $netlist"
python3 scripts/scan_sim/make_bench.py "$netlist" "$chains" "$work" "${models[@]}" | tee "$work/structure.log"
structure=${PIPESTATUS[0]}
[ "$structure" = 0 ] || [ "$structure" = 1 ] || fail "chain check could not run (exit $structure)"
for file in bench.sv cells.v models.txt; do
    [ -s "$work/$file" ] || fail "chain check wrote no $file"
done
mapfile -t used < "$work/models.txt"

# compile
echo "scan shift: compiling with $(iverilog -V 2>&1 | head -1)"
timeout "$compile_limit" iverilog -g2012 -s scan_shift_tb -o "$work/sim.vvp" \
    "$work/bench.sv" "$work/cells.v" "$netlist" "${used[@]}" > "$work/build.log" 2>&1
status=$?
[ "$status" != 124 ] || fail "compile time-out after $compile_limit s"
if [ "$status" != 0 ] || [ ! -s "$work/sim.vvp" ]; then
    grep -i 'error' "$work/build.log" | head -20
    fail "compile, see $work/build.log"
fi
echo "scan shift: compiled in $(($(date +%s) - started)) s"

# run
timeout "$run_limit" vvp -n "$work/sim.vvp" 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
[ "$status" != 124 ] || fail "simulation time-out after $run_limit s, see $work/run.log"

# summary
chain_count=$(grep -c '^chain ' "$chains")
structure_passed=$(grep -c '^PASS chain [0-9]* structure:' "$work/structure.log")
structure_failed=$(grep -c '^FAIL' "$work/structure.log")
shift_passed=$(grep -c '^PASS chain [0-9]* shift:' "$work/run.log")
shift_failed=$(grep -c '^FAIL chain [0-9]* shift:' "$work/run.log")
passed=$((structure_passed + shift_passed))
failed=$((structure_failed + shift_failed))
if [ $((structure_passed + $(grep -c '^FAIL chain' "$work/structure.log"))) != "$chain_count" ]; then
    echo "FAIL structure: $chain_count chains listed, not all reported"
    failed=$((failed + 1))
fi
if [ $((shift_passed + shift_failed)) != "$chain_count" ]; then
    echo "FAIL shift: $chain_count chains listed, $((shift_passed + shift_failed)) reported (exit $status)"
    failed=$((failed + 1))
elif [ "$status" != 0 ]; then
    echo "FAIL shift: simulator exit $status"
    failed=$((failed + 1))
fi
if [ "$structure" != 0 ] && [ "$structure_failed" = 0 ]; then
    echo "FAIL structure: chain check exit $structure without a reason"
    failed=$((failed + 1))
fi

echo "scan shift: $chain_count chains, $passed passed, $failed failed, $(($(date +%s) - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
