# Grouse-CRR

Grouse-CRR is the collective reduction responder of an HPC fabric NIC. It takes read-and-reduce requests from one
network port, each carrying a 256-byte operand segment, reads the matching segment from host memory over AXI4, adds
the two element by element (FP64 or INT64), and returns the results in request order on a credit-based transmit
stream. The block, `grouse_crr`, is one flat level on ASAP7 for a 1.1 GHz core clock, with about 43,000 standard cells
and nine SRAM macros, under three manufacturability rules on clock layers, cell padding and reserved M6/M7 tracks.

![Placed layout](runs/place.png)

## Targets and results

The block is not signed off. The flow reaches placement, and the whole sign-off run, which needs the routed layout,
has not been made. Figures come from commit 8dfa359 (RTL, testbench and flow), reproduced by `make ci` on a clean
checkout in 18.5 minutes. The placement figures are from run P4 in `runs/`, with ideal clocks.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | at least 281.6 Gb/s | 281.63 Gb/s, one result beat per cycle | bench `test=workload` |
| Request to `axi_arvalid` | within 8 core cycles | 6 cycles at most | bench `test=latency` |
| Setup at SS, func, core 0.909 ns and host 1.818 ns | slack not negative | +112 ps, TNS 0, at placement with scan flops, 5% OCV, 25 ps uncertainty, ideal clocks | P4 |
| Hold at SS and FF, 8 ps uncertainty | slack not negative | -7.5 ps at SS at placement, ideal clocks and no hold repair yet; FF not run | P4 |
| Skew per domain | 80 ps | not measured: no clock tree yet | |
| Port budgets (rx 360 ps, tx 400 ps, AXI 900 ps) | SDC no easier than the limits | `signoff run --early` passes sdc, constrained and exceptions | CI |
| Outline | 1.25:1, long sides north and south, 56% | die 181.008 x 144.720 um (1.251:1), core 176.688 x 140.400 um, 56.2% at floorplan, 56.0% placed | `scripts/check_floorplan.py` |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 for signals, M8 and M9 straps, supply pins on M9 | flow settings |
| Vt mix | SLVT at most 32% of cells | 7.7% after synthesis, 3.2% placed | `synth.rpt`, P4 |
| Static IR drop | 2.5% per rail | 1.01% VDD, 1.34% VSS, an estimate at placement with default activity | P4 |
| Rule 1, trunks below M6 | 0 | not judged: no routed clock tree yet | |
| Rule 2, padding overlaps | 0 | 0 after placement (970 padded cells) | `scripts/check_rules.py` |
| Rule 3, shapes on reserved tracks | 0 | 0 after the power grid and after placement | `scripts/check_rules.py` |
| Cells | planned about 43,000 (50,000 first estimate) | 42,841 at `LANES` = 4, 32,599 at `LANES` = 2 | `make synth-count` |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | passes | `signoff run --only coverage` |

Figures that pass through an SRAM rest on the kit's typical-only, abstract fakeram views and are estimates.

## What is closed and what is open

Closed:

- The interface, the specification with its derived budgets, the integration notes and the design review table,
  including five cases from a second reading of the plan, each with a directed bench test.
- Two Murphi models of the message protocol and the match pipeline (`make model`), both passing, and nine planted
  faults that each fail.
- The Python reference model and the 4096 reduction vectors it writes.
- The full RTL at `LANES` = 4, with all nine macros behind wrappers and the kit's ICG behind a clock-gate wrapper.
- The self-checking testbench: twelve runs in about 3 s, all passing, with mutants and coverage at their bars.
- Constraints for modes func and shift, and the flow through placement with scan flops swapped in, meeting setup at
  SS after placement.
- The project's own checks, each seen to fail on a bad input: floorplan and scan targets, Vt mix, the three
  manufacturability rules, a four-state reset simulation, and the flow's own stage checks.

Open:

- Scan chain stitching and the scan shift simulation, the clock trees, routing, the ECO stage, GDS and the whole
  `signoff run`. Every check that needs them stands in `signoff/pending`.
- The clock skew script (DR-8) and the rule check on a routed database (rule 1).
- Hold is not repaired yet, and the fast corner and mode shift are not timed outside the early run.
- The mutant figures are at or just above the bars (26 of 30, 15 of 20). The survivors change only the staging phase
  alignment, clock-gate enables, a macro clock's edge in zero-delay simulation, or logic that no output reads.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking, sizes and margins derived.
- `doc/interface.rst`: ports, packets, answers, ordering, errors and resets, as seen at the ports.
- `doc/integration.rst`: integration notes for the chip.
- `doc/design_review.rst`: the design review table and the tests or runs that cover each finding.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from
`signoff run signoff/grouse_crr.toml` counts as signed off. It also needs Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, Python 3, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and,
outside CI, the Debian package `rumur` for the protocol models.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: the project's own check tests, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the rule check |
| `make flow-place` | synthesis, rule set-up, floorplan, power grid, taps and placement, each stage saved under `build/flow/` |
| `make synth-count` | cell counts at `LANES` 4 and 2 |
| `make model` | the two Murphi models (outside CI) |
| `bash tb/run_bench.sh` | the twelve testbench runs, locally in Verilator |

`build/` holds every generated file. A stage is rebuilt when the content of its inputs changes.
