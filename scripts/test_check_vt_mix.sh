#!/bin/bash
# Vt mix check self-test

set -uo pipefail
cd "$(dirname "$0")/.."
status=0

# accept a netlist at the limit
echo "test: tests/cases/vt_mix_good.v must pass"
if python3 scripts/check_vt_mix.py tests/cases/vt_mix_good.v; then
    echo "test: vt_mix_good accepted PASS"
else
    echo "test: vt_mix_good rejected FAIL"
    status=1
fi

# reject a netlist over the limit
echo "test: tests/cases/vt_mix_bad.v must fail"
if python3 scripts/check_vt_mix.py tests/cases/vt_mix_bad.v; then
    echo "test: vt_mix_bad accepted FAIL"
    status=1
else
    echo "test: vt_mix_bad rejected PASS"
fi
exit $status
