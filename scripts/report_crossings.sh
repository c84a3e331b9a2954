#!/usr/bin/env bash
# Clock-crossing slack at SS and FF, and the pin offset it allows

set -u

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
    echo "usage: scripts/report_crossings.sh DB SPEF_DIR OUT_DIR [SDC]" >&2
    echo "  SPEF_DIR holds SS.spef and FF.spef, as signoff writes them under parasitics/" >&2
    echo "  SDC defaults to the functional mode's constraints" >&2
    exit 2
fi
database=$(realpath -m "$1")
spef_dir=$(realpath -m "$2")
out=$(realpath -m "$3")
sdc=$(realpath -m "${4:-$(dirname "$0")/../constraints/grouse_crr_func.sdc}")
cd "$(dirname "$0")/.."
mkdir -p "$out"
macros=$(ls build/flow/kit/lib/fake*.lib 2>/dev/null)

# time each corner in a session of its own
for corner in SS FF; do
    libs=$(ls build/flow/kit/lib/asap7sc7p5t_*_${corner}_*.lib 2>/dev/null)
    if [ -z "$macros" ] || [ $(echo "$libs" | wc -w) -ne 10 ]; then
        echo "report_crossings: ERROR Liberty files missing at $corner (run the flow's kit stage first)" >&2
        exit 2
    fi
    echo "report_crossings: timing $corner"
    CROSS_DB=$database CROSS_SPEF=$spef_dir/$corner.spef CROSS_SDC=$sdc \
        CROSS_CORNER=$corner CROSS_LIBS="$libs $macros" CROSS_REPORT=$out/$corner.rpt \
        openroad -no_init -exit scripts/report_crossings.tcl > $out/$corner.log 2>&1
    if ! grep "^report_crossings:" $out/$corner.log || grep -q "ERROR" $out/$corner.log \
        || [ $(grep -c "_clk" $out/$corner.rpt 2>/dev/null) -ne 4 ]; then
        echo "report_crossings: ERROR no complete report at $corner, see $out/$corner.log" >&2
        exit 2
    fi
done

# bound the offset of host_clk against core_clk at the pins
# A late host_clk takes its lateness from host-to-core setup and core-to-host hold, an early one from the other two.
python3 - "$out" <<'PYTHON'
import sys
from pathlib import Path

out = Path(sys.argv[1])
slack = {}
for corner in ("SS", "FF"):
    for line in (out / f"{corner}.rpt").read_text().splitlines()[1:]:
        launch, capture, check, value = line.split()[:4]
        slack[(corner, launch, capture, check)] = float(value)
late = min(min(slack[(c, "host_clk", "core_clk", "setup")], slack[(c, "core_clk", "host_clk", "hold")]) for c in ("SS", "FF"))
early = min(min(slack[(c, "host_clk", "core_clk", "hold")], slack[(c, "core_clk", "host_clk", "setup")]) for c in ("SS", "FF"))
with open(out / "offset.rpt", "w") as handle:
    print(f"host_clk_late_ps {late:.1f}", file=handle)
    print(f"host_clk_early_ps {early:.1f}", file=handle)
print(f"report_crossings: host_clk may reach its pin up to {early:.1f} ps before and {late:.1f} ps after core_clk")
if late < 0 or early < 0:
    print("report_crossings: ERROR a crossing fails under these constraints", file=sys.stderr)
    sys.exit(1)
PYTHON
