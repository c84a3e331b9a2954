#!/usr/bin/env bash
# Crossing report self-test

set -u

if [ $# -ne 3 ]; then
    echo "usage: scripts/test_report_crossings.sh DB SPEF_DIR OUT_DIR" >&2
    exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)

# time the crossings with host_clk 600 ps late, which must fail
echo "test_report_crossings: host_clk 600 ps late must fail"
bash "$here/report_crossings.sh" "$1" "$2" "$3/late_host" "$here/../tests/cases/crossings_late_host.sdc"
status=$?
if [ $status -ne 1 ]; then
    echo "test_report_crossings: FAIL the late host clock gave exit status $status, not 1"
    exit 1
fi

# time them with a missing corner, which must not pass
echo "test_report_crossings: a missing SPEF must fail"
mkdir -p "$3/no_spef"
bash "$here/report_crossings.sh" "$1" "$3/no_spef" "$3/no_spef"
status=$?
if [ $status -eq 0 ]; then
    echo "test_report_crossings: FAIL a missing SPEF passed"
    exit 1
fi
echo "test_report_crossings: PASS"
