# Grouse-CRR

Grouse-CRR is the collective reduction responder of an HPC fabric NIC. It takes read-and-reduce requests from one
network port, each carrying a 256-byte operand segment, reads the matching segment from host memory over AXI4,
reduces the two element by element (sum, minimum or maximum of FP64 or INT64, with FP64 minimum and maximum from
release 1.2), and returns the results in request order on a credit-based transmit stream. The block, `grouse_crr`, is
one flat level on ASAP7 for a 1.1 GHz core clock, with about 43,000 standard cells after synthesis (44,404 in
release 1.2) and nine SRAM macros, under three manufacturability rules on clock layers, cell padding and reserved
M6/M7 tracks.

## Release 1.2

Release 1.2 adds FP64 minimum and maximum (IEEE 754-2019 order, the canonical NaN for any NaN operand), and its
receive look-ahead counts a beat at the next edge only while `rx_ready` admits it or a beat is held in the input
register, so that a pause of the sender inside a request no longer holds `rx_ready` low for a read credit or a tag
(interface, Flow control). Both are a functional ECO on release 1.1's final database. Release 1.1's RTL, bench, model,
constraints and scripts are unchanged, so that `make` still rebuilds and signs off release 1.1, which keeps the old
look-ahead. The RTL, model and bench changes are patches in `eco/patches/`, which `make eco-src` applies to a copy
under `build/eco/src/`; the bench patch adds the directed minimum and maximum vectors and, in `test=ring_full`, the
look-ahead's three cases (the last read credit, the last tag and the 64th tag, after pauses of one to four cycles, on
both phases of `host_clk`), and the bench keeps its twelve runs, the most that `signoff` allows. The ECO stage (`make
eco-flow`, scripts in `eco/scripts/`) synthesizes the patched copy with release 1.1's script, copies the 266 changed
registers' fan-in cones (2,525 cells) into release 1.1's final database, removes the 96 gates left dead, places the new
cells with every start cell locked, routes the touched nets with the clock trunks and every other routed net that
crosses no new cell held FIXED (`make eco-hold`) as a trial, finds the timing repair on the trial's extracted wires,
copies and places again and applies the repair before one route, swaps LVT cells on the last failing paths to SLVT of
the same layout, and fills and writes the GDS with release 1.1's final script. A route attempt that the router stops
is followed by one in a session of its own, without the wires of the nets it stopped on. `signoff/grouse_crr_eco.toml`
includes the locked limits unchanged, takes the patched copy's design and bench and the resynthesized netlist, and
holds ports, pins, pin order, outline, clock tree and placement to release 1.1's final database in its `[frozen]`
table, with goals on cells added, cells moved and nets rerouted. `make signoff` runs release 1.1 and then the ECO, and
`make handoff` builds release 1.2's views from the ECO's database (`make handoff-1.1` builds release 1.1's).

Release 1.2 is commit f67fba3. Its figures come from run R14 (`runs/r14-release.rst`): `make signoff` from an empty
build folder on 8 threads in a fresh clone at that commit, with the locked limits beside it (265 minutes), which
rebuilt and judged release 1.1 and then ran and judged the ECO, then `make handoff` and `signoff run --release` on both
configurations, in the same clone. Run R13 (`runs/r13-lookahead.rst`), the ECO's layout at that commit on R12's
release 1.1 database, gave the same figures, and its record gives the ECO's stages and worst paths.

**Release 1.2 is signed off.** `signoff run` on `signoff/grouse_crr_eco.toml` gives `SIGNOFF PASS` (29 passed) with
the lock check applicable and passing, equivalence with the patched RTL, frozen, LVS, DRC, routing, slack and the
ECO's goals among them (4,077 rerouted nets against at most 4,170, 2,528 cells added, none moved), and `signoff run
--release` on it gives `SIGNOFF PASS` (30 passed, the record check included). Every own check passes on the ECO's
final database, the rule check counts 0, 0 and 0, setup is +9.1 ps at SS (lane 0's take flag), hold +4.1 ps at FF,
clock-pin slew 56.3 ps at TT, and `make handoff` wrote release 1.2's views, whose abstract and model checks pass.
`signoff/pending` is empty. Earlier commits of release 1.2 lack the look-ahead mend: 1aa99cd (R12), signed off, and
88d7409 (R10, `runs/r10-release.rst`), which missed the rerouted-net goal. The development runs are R8
(`runs/r8-eco.rst`), R9 (`runs/r9-eco.rst`) and R11 (`runs/r11-eco-hold.rst`).

![Routed layout of release 1.2 in R13](runs/r13-final.png)

## Release 1.1

Release 1.1 is commit b68ee9c. Its figures come from run R7 (`runs/r7-signoff.rst`): `make signoff` from an empty
build folder on 8 threads at commit 2cb7b74 with the locked limits beside it, then `make signoff` again in the same
clone at commit f384f89, which only empties `signoff/pending`, so that only the own checks and `signoff run` ran again,
then `make handoff` and `signoff run signoff/grouse_crr.toml --release` on the same database.

**Release 1.1 is signed off.** `signoff run` gives `SIGNOFF PASS` with the lock check applicable and passing, `signoff
run --release` gives `SIGNOFF PASS` (29 passed, the record check included), every own check passes, the rule check
counts 0, 0 and 0 on the routed and final databases, and `signoff/pending` was empty. R7's first `make signoff` from the
empty folder gave `SIGNOFF FAIL` only because `signoff/pending` still held the clock-slew row with nothing failing under
it. R10, R12 and R14 each rebuilt release 1.1 from an empty build folder: `SIGNOFF PASS` (28 passed) with every figure of
`runs/signoff.csv` unchanged, every own check passing, and `signoff run --release` on `signoff/grouse_crr.toml` `SIGNOFF
PASS` (29 passed).

Release 1.0 is commit 604bb16, from run R6 (`runs/r6-signoff.rst`). It was not signed off: clock-pin slew at TT
was 71.6 ps on 11 pins, and rule 1 counted 13 pieces.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | at least 281.6 Gb/s | 281.63 Gb/s, one result beat per cycle | bench `test=workload`, R7 |
| Request to `axi_arvalid` | within 8 core cycles | 6 cycles at most | bench `test=latency`, R7 |
| Setup, func and shift, SS, TT and FF, 5% OCV, 25 ps uncertainty | slack not negative | +18.2 ps (func, SS) | R7 `slack` |
| Hold, every mode and corner, 8 ps uncertainty | slack not negative | +3.7 ps (func and shift, FF) | R7 `slack` |
| Skew per domain, SRAM clock pins included | 80 ps | `core_clk` 74.4 ps at SS, 56.1 at FF; `host_clk` 14.5 and 12.8; 65.5 ps by sign-off | `scripts/check_clocks.sh`, R7 |
| Port registers from their domain's mean | 30 ps at SS and FF | 23.6 ps at most, sign-off; 23.3 ps own check | R7 |
| Host tree insertion against the core tree | within 30 ps | 9.4 ps at SS, 8.6 at FF | `scripts/check_clocks.sh`, R7 |
| Clock-pin slew at the typical corner | 60 ps (55 ps aim) | 56.4 ps, 0 of 11,312 pins over 60 ps, 2 over the aim (66.4 ps at SS, `make clock-slew`) | R7 `clocks` |
| Port budgets (rx 360 ps, tx 400 ps, AXI 900 ps) | SDC no easier than the limits | `sdc`, `constrained` and `exceptions` pass | R7 |
| Outline | goal: die at most 26,200 um2; 1.25:1, long sides north and south | die 181.008 x 144.720 um = 26,195.5 um2 (1.251:1), 61.1% routed with taps and macros | `scripts/check_floorplan.py`, R7 |
| Scan | every flop, chains of about 800 or fewer per domain | 11,312 scan flops in 16 chains of 660 to 723, each in one domain; shift simulation passes on every chain | R7 |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7, none above; clock pins on M7, supply pins on M9 | `routing`, floorplan check, R7 |
| Vt mix | SLVT at most 32% of cells | 2.9% of 52,343 cells | `scripts/check_vt_mix.py`, R7 |
| Static IR drop | 2.5% per rail | 1.71% (12 mV, VSS) at 105.2 mW | R7 `ir`, an estimate |
| Rule 1, trunk wiring below M6 | 0 | 0 on 838 trunk nets | `scripts/check_rules.py`, R7 |
| Rule 2, padding overlaps | 0 | 0 | `scripts/check_rules.py`, R7 |
| Rule 3, shapes on reserved tracks | 0 | 0 after the power grid, on the routed database and on the LEF abstract | `scripts/check_rules.py`, R7 |
| DRC, LVS, routing | no marker outside the stock classes | 0 markers, LVS and routing pass, 0 router violations | R7 |
| Cells | planned about 43,000 (50,000 first estimate) | 42,841 at synthesis (`LANES` = 4), 52,343 placed with scan, tree, repair and port buffers | `make synth-count`, R7 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | R7 `mutants` |
| Coverage | 90% of lines and branches | 100% and 100% | R7 `coverage` |

Figures that pass through an SRAM rest on the kit's typical-only, abstract fakeram views and are estimates, and so
are power and IR drop, since the macros' power is the specification's figure. `doc/rule_compliance.rst` gives the
three rules and every margin with its run.

![Routed layout of R7](runs/r7-final.png)

## Hand-off views

`make handoff`, after `make signoff`, writes release 1.2's views into `build/eco/handoff/` from the ECO's final
database, and `make handoff-1.1` writes release 1.1's into `build/handoff/`: the GDS with fill, the LEF abstract (M6 and
M7 obstructions from the block's own shapes, checked at 0 shapes on reserved tracks, and a copy with M6 covered whole
checked to fail), Liberty models in mode func at SS, TT and FF, each written in a session of its own, the netlist
without and with physical cells, the SPEF of each corner, the SDC of each mode, and a `MANIFEST` naming the script,
commit and run behind each view. Each corner has two models: `grouse_crr_<corner>.lib` for maximum delays and
`grouse_crr_<corner>_min.lib`, read with `read_liberty -min`, whose clock-to-output arcs come from early delays. The
input checks carry the block's derates. On release 1.1's database (R7) every output group matches flat timing within
0.001 ps in setup and hold at every corner, and inputs within 0.5 ps; `make handoff-model-check` fails on any output
that reads more slack than flat timing; on release 1.2's database (R13 and R14) every row passed it too.
`doc/integration.rst` (Timing model) says how to read them. Generated views are never committed.

## What is closed and what is open

RTL freeze is declared at commit 2a36e43, the last change to `rtl/`. No later commit changes `rtl/`.

Closed:

- The interface, the specification with its derived budgets, the integration notes, the rule-compliance note and the
  design review table, with the findings of the closure work.
- Two Murphi models of the message protocol and the match pipeline (`make model`), both passing, and nine planted
  faults that each fail.
- The Python reference model and the 4096 reduction vectors it writes.
- The full RTL at `LANES` = 4, with all nine macros behind wrappers and the kit's ICG behind a clock-gate wrapper.
- The self-checking testbench: twelve runs, all passing (release 1.2's bench patch adds the receive look-ahead cases
  to `test=ring_full`). Four mutant survivors of R3's draw are now caught by three
  new steps of `test=host_reset`; the other five cannot be seen at a port in a zero-delay simulation, and the logic
  that no output reads is named as a finding (`runs/mutants-survivors.rst`).
- Constraints for modes func and shift.
- The flow from synthesis to GDS, with both clock pins on M7, the tree without dummy loads, with leaves bounded
  to 20 um and 20 flops and kept on one side of each SRAM, the trunks routed first in as many fenced groups as their
  touching pin windows need, each in its own session, global routing that stops on overflow, and an ECO that reroutes
  only the nets it touches, upsizes any leaf driver over 55 ps at TT and reroutes any trunk net left below M6.
- Clock-pin slew at TT (56.4 ps against 60 ps) and rule 1 (0 pieces), both open in release 1.0.
- The hand-off views, `make handoff` and `make handoff-1.1`, with an early-arc model per corner for hold that matches
  flat timing at every output.
- Release 1.2 with the receive look-ahead mend, signed off in R14 at commit f67fba3 from an empty build folder, with
  `signoff run --release` passing on both configurations.
- Release 1.2's patches (RTL, model, bench with directed min/max vectors from a generator that does not use the
  model), its ECO configuration with frozen table and goals, and the ECO stage scripts in `eco/`: trial, repair as
  edits, one route with the clock trunks (since R11, every net clear of the new cells) held FIXED, Vt swaps, final
  views.
- The project's own checks, each seen to fail on a bad input: the scan shift simulation through every chain, clock
  skew and port registers per domain, corner and mode, floorplan and scan targets, Vt mix, the three manufacturability
  rules, the abstract's reserved tracks, a four-state reset simulation, and the flow's own stage checks.

Open:

- Each route of the ECO stops once: its first attempt ends in pass 2 with DRT-1231 on `fifo_data[252]_reg/SE`, a pin
  of a scan-enable net (`net4267`) that the route holds FIXED, away from every new cell, and only the attempt in a
  session of its own routes (R13). In the router's source as the public code index holds it (not checked to be the
  installed version), DRT-1231 is raised when a routing worker holds a pin none of whose access points lies inside
  its route box; why pass 2 builds such a worker around this pin was not found.
- Clock-pin slew misses the 55 ps aim by 1.4 ps on two pins of one leaf, 26 by 54 um, that the tree builder made from
  a branch net with few flops (the 60 ps limit is met).
- Hold at FF is +3.7 ps in release 1.1 and +4.1 ps in release 1.2, non-negative but under the ECO's own 8 ps margin,
  on scan SI pins (`make eco-si-hold`: 5 SI endpoints under the margin on R13's ECO database). R8's record read the
  repair's roll-backs as its slew guard; R10's record, with each attempt printed, shows the cause: the resizer judges
  each buffer on its placement estimate of the changed net against the extraction of the rest, which reads these long
  scan wires some 11 ps faster, so each buffer reads as a loss of hold and is rolled back (16 tried on R13's ECO
  database, none kept). A buffer put in front of each such pin before the repair gave +8.0 ps at FF on a trial of R7's
  routed database; no release has it yet.
- The ECO's trunk reroute has only been tried on R6's database, where it would have been dropped with 67 router
  markers; R7 did not need it.
- The SS slew report and the leaf slew table are reports, not checks with a limit.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking, sizes and margins derived.
- `doc/interface.rst`: ports, packets, answers, ordering, errors and resets, as seen at the ports.
- `doc/integration.rst`: integration notes for the chip, with the hand-off views and the timing model.
- `doc/rule_compliance.rst`: the three manufacturability rules, how the flow sets them up and the check counts them,
  and the margins at sign-off.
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
| `make signoff` | release 1.1's flow to GDS, every own check and `signoff run signoff/grouse_crr.toml --record`, with the ECO's stages beside the checks, then `make eco-signoff` |
| `make eco-flow` | release 1.2's ECO on release 1.1's final database, each stage under `build/eco/`: patched sources, synthesis, cones, held nets, trial, repair, function, Vt swaps, final views and GDS |
| `make eco-hold` | the new cells placed once, and the list of routed nets whose wires the ECO's route holds FIXED |
| `make eco-signoff` | every own check on the ECO's final database, `signoff run signoff/grouse_crr_eco.toml --record`, clock-pin slew, `make eco-stage1` and `make eco-si-hold` |
| `make eco-verify` | the patched model's tests and `signoff run signoff/grouse_crr_eco.toml --only lock,design,bench,mutants,coverage` (part of `make ci`) |
| `make eco-stage1` | each lane's worst stage-1 and take-flag paths at SS, before and after the ECO |
| `make eco-si-hold` | the hold repair on the ECO's scan inputs, read again on sign-off's SS and FF parasitics with the resizer's journal and each tried buffer |
| `make handoff` | release 1.2's hand-off views into `build/eco/handoff/` from the ECO's final database (GDS, LEF abstract and its reserved-track check, Liberty per corner with an early-arc model for hold, netlists, SPEF, SDC, manifest); `make handoff-1.1` writes release 1.1's into `build/handoff/` |
| `make clock-slew` | clock-pin slew at TT and SS with sign-off's extraction, after `make signoff` |
| `make crossings` | the worst setup and hold slack of the paths between `core_clk` and `host_clk` at SS and FF on each release's final database, the clock-pin offset they allow, and the report's self-test with `host_clk` 600 ps late, after `make signoff` |
| `make leaf-slew` | each clock leaf's slew at SS, the tree stage's estimate against sign-off's extraction, after `make signoff` |
| `make flow-final` | the flow to GDS alone, each stage saved under `build/flow/` and `build/flow2/` |
| `make flow-place` | synthesis, rule set-up, floorplan, power grid, taps and placement |
| `make synth-count` | cell counts at `LANES` 4 and 2 |
| `make model` | the two Murphi models (outside CI) |
| `bash tb/run_bench.sh` | the twelve testbench runs, locally in Verilator |

`build/` holds every generated file. A stage is rebuilt when the content of its inputs or its command changes. The
flow's stages after placement run on 8 threads; runs repeat exactly at a fixed thread count.
