#!/usr/bin/env bash
# Unknown-value check self-test

set -uo pipefail
cd "$(dirname "$0")/.."
bad=build/checks/xprop_bad
passed=0
failed=0

record() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "test: $2 PASS"
    else
        failed=$((failed + 1))
        echo "test: $2 FAIL"
    fi
}

# copy the RTL and edit one line of one file
plant() {
    local name=$1 file=$2 edit=$3
    local copy=$bad/$name/rtl
    rm -rf "$bad/$name"
    mkdir -p "$bad/$name"
    cp -r rtl "$copy"
    sed -i "$edit" "$copy/$file"
    local changed
    changed=$(diff "rtl/$file" "$copy/$file" | grep -c '^<')
    if [ "$changed" != 1 ]; then
        echo "test: $name edit changed $changed lines of $file, expected 1"
        return 1
    fi
    diff "rtl/$file" "$copy/$file" | sed 's/^/    /'
    return 0
}

# Each copy must fail, and on the signal its fault drives unknown rather than on a build error.
for case in \
    "armed_reset:crr_match.sv:/^ *armed <= '0;\$/d:tx_valid" \
    "tx_valid_reset:crr_packetizer.sv:s/^\( *\)tx_valid <= 1'b0;\$/\1tx_valid <= tx_valid;/:tx_valid"; do
    IFS=: read -r name file edit signal <<< "$case"
    echo "test: planting $name in $file"
    if ! plant "$name" "$file" "$edit"; then
        record fail "$name: planted"
        continue
    fi
    log=$bad/$name/check.log
    if bash scripts/check_xprop.sh "$bad/$name/rtl" "$bad/$name/work" > "$log" 2>&1; then
        record fail "$name: check passed a faulty copy"
    elif grep -q "^FAIL $signal: unknown" "$log"; then
        grep '^FAIL' "$log" | sed 's/^/    /'
        record pass "$name: check failed on $signal"
    else
        tail -5 "$log" | sed 's/^/    /'
        record fail "$name: check failed without naming $signal"
    fi
done

# the real RTL must pass
echo "test: checking rtl"
mkdir -p build/checks/xprop
if bash scripts/check_xprop.sh > build/checks/xprop/check.log 2>&1; then
    record pass "rtl: check passed"
else
    grep '^FAIL' build/checks/xprop/check.log | sed 's/^/    /'
    record fail "rtl: check passed"
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
