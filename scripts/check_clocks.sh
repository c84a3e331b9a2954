#!/usr/bin/env bash
# Clock tree check at every corner and mode

set -u

usage() {
    echo "usage: scripts/check_clocks.sh DB [--spef corner=PATH ...] [--out DIR]" >&2
    exit 2
}

# read the arguments
[ $# -ge 1 ] || usage
database=$(realpath -m "$1")
shift
declare -A spef=()
out=""
while [ $# -gt 0 ]; do
    case $1 in
        --spef)
            [ $# -ge 2 ] && [[ $2 == *=* ]] || usage
            spef[${2%%=*}]=$(realpath -m "${2#*=}")
            shift 2
            ;;
        --out)
            [ $# -ge 2 ] || usage
            out=$(realpath -m "$2")
            shift 2
            ;;
        *)
            usage
            ;;
    esac
done
cd "$(dirname "$0")/.."
out=${out:-build/checks/clocks/$(basename "$database" .odb)}
kit=build/flow/kit
modes="func shift"
jobs=2
limit_seconds=1800
start=$SECONDS

fail() {
    echo "check_clocks: ERROR $1"
    echo "check_clocks: FAIL"
    exit 1
}

# find the corners
# Every corner whose Liberty the kit's copy holds is checked. SS and FF must be there.
corners=""
for tag in SS FF TT; do
    if compgen -G "$kit/lib/asap7sc7p5t_*_${tag}_*.lib" > /dev/null; then
        corners="$corners ${tag,,}"
    elif [ "$tag" != TT ]; then
        fail "no $tag Liberty in $kit/lib"
    fi
done

# check the inputs before any run
[ -f "$database" ] && [ -r "$database" ] || fail "can't read database $database"
for mode in $modes; do
    [ -r constraints/grouse_crr_$mode.sdc ] || fail "can't read constraints/grouse_crr_$mode.sdc"
done
for corner in "${!spef[@]}"; do
    [[ " $corners " == *" $corner "* ]] || fail "--spef names corner $corner, not one of$corners"
    [ -f "${spef[$corner]}" ] && [ -r "${spef[$corner]}" ] || fail "can't read SPEF ${spef[$corner]}"
done
mkdir -p "$out"
rm -f "$out/clocks.txt"

# run one openroad session for each corner and mode
# A session reads one corner's Liberty alone, because generated latencies can mix when several corners are loaded.
run_session() {
    local corner=$1 mode=$2
    env CLOCKS_DB="$database" CLOCKS_CORNER=$corner CLOCKS_MODE=$mode CLOCKS_SDC=constraints/grouse_crr_$mode.sdc \
        CLOCKS_SPEF="${spef[$corner]:-}" CLOCKS_KIT=$kit CLOCKS_OUT="$out" QT_QPA_PLATFORM=offscreen \
        timeout $limit_seconds openroad -no_init -exit scripts/check_clocks.tcl > "$out/${corner}_$mode.log" 2>&1
    echo $? > "$out/${corner}_$mode.status"
}

echo "check_clocks: $database, corners$corners, modes $modes"
sessions=""
count=0
for corner in $corners; do
    for mode in $modes; do
        sessions="$sessions ${corner}_$mode"
        rm -f "$out/${corner}_$mode".{txt,rpt,log,status}
        count=$((count + 1))
        while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
            wait -n
        done
        echo "check_clocks: starting $corner $mode"
        run_session $corner $mode &
    done
done
wait

# gather the reports and figures
summary=$out/clocks.txt
: > "$summary"
failed=0
for session in $sessions; do
    status=$(cat "$out/$session.status" 2>/dev/null || echo none)
    rm -f "$out/$session.status"
    [ -f "$out/$session.rpt" ] && sed 's/^/check_clocks: /' "$out/$session.rpt"
    if [ -f "$out/$session.txt" ] && [ "$status" = 0 -o "$status" = 1 ]; then
        cat "$out/$session.txt" >> "$summary"
        [ "$status" = 0 ] || failed=$((failed + 1))
    else
        echo "check_clocks: ERROR ${session/_/ } was not measured (exit $status), see $out/$session.log"
        echo "${session}_failures unmeasured" >> "$summary"
        failed=$((failed + 1))
    fi
done

elapsed=$((SECONDS - start))
echo "run_seconds $elapsed" >> "$summary"
if [ $failed -eq 0 ]; then
    echo "result PASS" >> "$summary"
    echo "check_clocks: figures in $summary, $elapsed s"
    echo "check_clocks: PASS"
    exit 0
fi
echo "result FAIL" >> "$summary"
echo "check_clocks: figures in $summary, $elapsed s"
echo "check_clocks: FAIL in $failed of $count corner and mode sessions"
exit 1
