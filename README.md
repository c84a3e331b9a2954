# Grouse-CRR

Grouse-CRR is the collective reduction responder of an HPC fabric NIC. It takes read-and-reduce requests from one
network port, each carrying a 256-byte operand segment, reads the matching segment from host memory over AXI4, adds
the two element by element (FP64 or INT64), and returns the results in request order on a credit-based transmit
stream. The block, `grouse_crr`, is one flat level on ASAP7 for a 1.1 GHz core clock, with about 43,000 standard cells
after synthesis and nine SRAM macros, under three manufacturability rules on clock layers, cell padding and reserved
M6/M7 tracks.

![Routed layout](runs/final.png)

## Targets and results

The block is not signed off. `make signoff` rebuilds it from this checkout to GDS and runs `signoff run` with every
check in both modes, and the project's own checks. Its figures come from run R3 (`runs/r3-signoff.rst`), `make signoff` at commit
222f994, recorded in `runs/signoff.csv`. Every check of `signoff run` passed there except clock-pin slew at the
typical corner, which stands in `signoff/pending`, so the verdict with that row is `SIGNOFF OPEN`. Of the project's
own checks, rule 1 fails.

The flow at this commit is newer than R3's and has not yet run end to end: it moves the clock pins to M7, builds the
tree without dummy loads and with leaves at most 20 um across, routes the clock trunks first under a keep-out below
M6, stops on global-route overflow and reroutes only the nets that the ECO touches. Trials of these changes through
global routing and through the trunks' first detailed route are in `runs/r4-trunk-reading.rst`. Until a whole run
has passed with them, the table below is R3's and describes the flow of commit 222f994.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | at least 281.6 Gb/s | 281.63 Gb/s, one result beat per cycle | bench `test=workload`, R3 |
| Request to `axi_arvalid` | within 8 core cycles | 6 cycles at most | bench `test=latency` |
| Setup, func and shift, SS, TT and FF, 5% OCV, 25 ps uncertainty | slack not negative | +16.5 ps (func, SS) | R3 `slack` |
| Hold, every mode and corner, 8 ps uncertainty | slack not negative | +6.3 ps (func, FF) | R3 `slack` |
| Skew per domain, SRAM clock pins included | 80 ps | `core_clk` 61.0 ps at SS, 48.6 at FF; `host_clk` 24.0 and 18.4 | `scripts/check_clocks.sh`, R3 |
| Port registers from their domain's mean (DR-8) | 30 ps at SS and FF | 23.2 ps at most (own check); 26.4 ps by sign-off | R3 |
| Host tree insertion against the core tree | within 30 ps | 9.0 ps at SS, 7.0 at FF | `scripts/check_clocks.sh`, R3 |
| Clock-pin slew at the typical corner | 60 ps | **71.4 ps, 3 of 11,312 pins over: open** | R3 `clocks` |
| Port budgets (rx 360 ps, tx 400 ps, AXI 900 ps) | SDC no easier than the limits | `sdc`, `constrained` and `exceptions` pass | R3 |
| Outline | 1.25:1, long sides north and south, 56% at the floorplan | die 181.008 x 144.720 um (1.251:1), 56.2% at the floorplan, 62.3% routed with taps and macros | `scripts/check_floorplan.py`, R3 |
| Scan | every flop, chains of about 800 or fewer per domain | 11,312 scan flops in 16 chains of 660 to 723, each in one domain; shift simulation passes on every chain | R3 |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7, none above; supply pins on M9 | `routing`, floorplan check, R3 |
| Vt mix | SLVT at most 32% of cells | 3.6% of 54,820 cells | `scripts/check_vt_mix.py`, R3 |
| Static IR drop | 2.5% per rail | 1.71% (11.96 mV) at 108.4 mW | R3 `ir`, an estimate |
| Rule 1, trunk wiring below M6 | 0 | **11,382 pieces, 6,121.9 um: open** | `scripts/check_rules.py`, R3 |
| Rule 2, padding overlaps | 0 | 0 | `scripts/check_rules.py`, R3 |
| Rule 3, shapes on reserved tracks | 0 | 0 after the power grid and on the routed database | `scripts/check_rules.py`, R3 |
| DRC, LVS, routing | no marker outside the stock classes | 0 markers, LVS and routing pass, 0 router violations | R3 |
| Cells | planned about 43,000 (50,000 first estimate) | 42,841 at synthesis (`LANES` = 4), 54,820 placed with scan, tree, repair and port buffers | `make synth-count`, R3 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | R3 `mutants` |
| Coverage | 90% of lines and branches | 100% and 100% | R3 `coverage` |

Figures that pass through an SRAM rest on the kit's typical-only, abstract fakeram views and are estimates, and so
are power and IR drop, since the macros' power is the specification's figure.

## What is closed and what is open

RTL freeze is declared at commit 2a36e43, the last change to `rtl/`. Later RTL changes need a reason from a report, a
review or a failing test. CI runs mutants and coverage from this point on.

Closed:

- The interface, the specification with its derived budgets, the integration notes and the design review table,
  including five cases from a second reading of the plan, each with a directed bench test.
- Two Murphi models of the message protocol and the match pipeline (`make model`), both passing, and nine planted
  faults that each fail.
- The Python reference model and the 4096 reduction vectors it writes.
- The full RTL at `LANES` = 4, with all nine macros behind wrappers and the kit's ICG behind a clock-gate wrapper.
- The self-checking testbench: twelve runs in about 3 s, all passing, with mutants and coverage at their bars.
- Constraints for modes func and shift.
- The flow from synthesis to GDS: scan flops swapped in and 16 chains stitched by placement within each clock domain
  (660 to 723 flops each), the clock tree with SRAM clock pins on the register tree, trunks on M6 and M7 with a
  double-spacing rule, leaves balanced by measurement, repair at SS and FF with the SDC read again after the tree,
  global routing without overflow, detailed routing, a scripted ECO on the routed database, fill, and the GDS streamed
  with the platform's layer map.
- The project's own checks, each seen to fail on a bad input: the scan shift simulation through every chain, clock
  skew and port registers per domain, corner and mode, floorplan and scan targets, Vt mix, the three manufacturability
  rules, a four-state reset simulation, and the flow's own stage checks.

Open:

- A whole `make signoff` from an empty build folder with the flow of this commit. Until then no figure below is
  this flow's, and `signoff/pending` still holds R3's two open items.
- Clock-pin slew at the typical corner: 71.4 ps against 60 in R3, on 3 pins of one 48 by 34 um leaf. The flow now
  bounds each leaf to 20 um across and 20 flops (the specification, Leaf span) and reads leaf slew with the leaf
  layers' wire; the routed slew of that tree is not yet measured.
- Rule 1: 11,382 pieces in R3. Reading them (`runs/r4-trunk-reading.rst`) found two causes: 95% were leaf nets that
  the tree builder's dummy loads made read as trunk, and the rest were trunks that the detailed router dipped under
  the power grid's M6 stack landings or led off their guides near pins. The flow now builds no dummy loads and routes
  the trunks first under a keep-out on M2 to M5 outside each trunk pin's window; whether the second routing pass and
  the ECO keep those trunk wires is not yet known.
- The mutant figures are just above the bars (26 of 30, 15 of 20). The survivors change only the staging phase
  alignment, clock-gate enables, a macro clock's edge in zero-delay simulation, or logic that no output reads; that
  logic is not yet named or reported.
- The clock tree's leaf balancing now ends when a round changes nothing and reports its rounds and its worst early
  and late leaf (trial D2: 16 rounds, 30.7 ps early and 30.8 ps late on the stage's estimate).
- The hand-off views (GDS, LEF abstract, Liberty model, netlists, SPEF, SDC) and their `make handoff` are not
  written yet, nor the rule-compliance note.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking, sizes and margins derived.
- `doc/interface.rst`: ports, packets, answers, ordering, errors and resets, as seen at the ports.
- `doc/integration.rst`: integration notes for the chip.
- `doc/design_review.rst`: the design review table and the tests or runs that cover each finding.
- `runs/`: the table of runs, a record of each run that decided something, `runs/signoff.csv` with the figures of
  the whole sign-off run, and excerpts of its reports.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from
`signoff run signoff/grouse_crr.toml` counts as signed off. It also needs Yosys (with `read_slang`), OpenROAD and
OpenSTA, KLayout, Verilator 5, Icarus Verilog, Python 3, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
and, outside CI, the Debian package `rumur` for the protocol models.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: the project's own check tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement and scan stitching, `signoff run --early` on the placed database, the floorplan and scan check, the rule check and the scan shift self-test |
| `make signoff` | the whole flow to GDS, every own check, then `signoff run signoff/grouse_crr.toml --record`; about 2 hours on 8 threads |
| `make flow-final` | the flow to GDS alone, each stage saved under `build/flow/` and `build/flow2/` |
| `make flow-place` | synthesis, rule set-up, floorplan, power grid, taps and placement |
| `make synth-count` | cell counts at `LANES` 4 and 2 |
| `make model` | the two Murphi models (outside CI) |
| `bash tb/run_bench.sh` | the twelve testbench runs, locally in Verilator |

`build/` holds every generated file. A stage is rebuilt when the content of its inputs or its command changes. The
flow's stages after placement run on 8 threads; runs repeat exactly at a fixed thread count.
