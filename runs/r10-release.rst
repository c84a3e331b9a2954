R10: release 1.2's release run, with the ECO's rerouted-net goal missed
=======================================================================

R10 is ``make signoff`` from an empty build folder on 8 threads, in a fresh clone of the repository at commit 88d7409,
with the locked limits beside it. It rebuilt release 1.1 from its RTL to GDS, judged it, ran the functional ECO on
its final database and judged that. It took 199 minutes. ``make handoff`` then wrote release 1.2's views from
the ECO's database, and ``signoff run --release`` ran on both configurations. Before the release commit, a
development pass of the same ECO scripts (commit a8a8c98) ran from R7's database in the working build folder; its
figures are named as such below.

Verdicts:

- Release 1.1, ``signoff/grouse_crr.toml``: ``SIGNOFF PASS`` (28 passed), with the lock check applicable and passing,
  and every figure of ``runs/signoff.csv`` unchanged from R7 (setup +18.2 ps, hold +3.7 ps); every own check passed,
  rules 0, 0 and 0, clock-pin slew 56.4 ps at TT.
- Release 1.2, ``signoff/grouse_crr_eco.toml``: ``SIGNOFF OPEN`` (28 passed, open: goals), with the lock check
  applicable and passing; the one open item is the goal on rerouted nets (4,005 against at most 3,942), which is the
  pending row; every own check passed on the ECO's final database, rules 0, 0 and 0.
- ``signoff run --release``: ``SIGNOFF PASS`` on ``signoff/grouse_crr.toml`` (29 passed, the record check included), and
  ``SIGNOFF FAIL`` on ``signoff/grouse_crr_eco.toml`` (29 passed, the record check included; failed: goals, since under
  ``--release`` the open row counts as a failure).

Release 1.2 is not signed off: the ECO misses its own goal of at most 3,942 rerouted nets, which stands in
``signoff/pending``. Every other check and target of the ECO passed.

Rerouted nets
-------------

The goal is derived from the patch in the specification (Release 1.2 as a functional ECO): the nets that the copy
touches (3,412 at most) and one buffer's two nets for each changed register in the repair (530). The copy touched 3,157
nets and the repair 3 more, so the function stage routed 3,160 nets. ``signoff run`` counted 4,005 rerouted nets. The ECO's final DEF of R10 is byte for byte that of the
development pass. A
comparison of the final DEF with R7's, net by net, finds 2,344 new nets and 1,647 start nets with changed wires, of
which 831 keep exactly their pins: untouched nets that the detailed router ripped up and rerouted. 22 of them are clock
leaf nets (the trunks are held). Of those 831, 611 have an M1 or M2 wire across a new cell, and 816 such a wire within
0.27 um of one.

Three attempts missed the goal:

- R9, with the first RTL patch, the trunk nets held FIXED and the new cells abutting: 4,173 rerouted nets, 940 of
  them untouched.
- The new cells legalized one free site apart and the 838 trunk nets held FIXED (commit a8a8c98 and the release
  commit): 4,005.
- Every routed net held FIXED, so that the router could reroute only the touched nets: the trial's route read 9,690,
  2,211, 1,622, 1,016, then 434, 398 and 390 markers over seven passes and was stopped. The router cannot reach the
  new cells' pins without moving the wires that cross them.

After the release commit, a fourth attempt held FIXED every routed net none of whose M1 and M2 wires crosses a new
cell, and left the 2,468 that cross one free (with the trunk nets always held). Its trial routed clean in nine passes
(9,690, 2,211, 1,622, 349, 49, 29, 6, 6, 0), the function stage's route too, and ``signoff run --only
frozen,goals,slack`` on its final database counted 3,795 rerouted nets, with frozen passing, setup +7.3 ps at SS and
hold +4.1 ps at FF. That hold scheme is not in release 1.2; see the README for where it stands.

Hold on scan inputs
-------------------

``make eco-si-hold`` reads the ECO's final database with sign-off's SS and FF parasitics, lists the scan-input (SI)
endpoints under the repair's 8 ps margin at FF, and runs the flow's hold repair with its journal and each endpoint's
attempt printed. Until commit a8a8c98 it read the final stage's one extraction for both corners, and on R7's database
it then read a worst SI slack of -40.4 ps that ``signoff run`` does not see; with each corner's own parasitics it
reads R7's +3.7 ps.

On R7's database the repair found 5 endpoints under the margin, 4 of them SI pins, and tried a hold buffer on each one's
driver net (a single-fanout scan connection). Each attempt read worse after the insertion than before
(``low_data[235]_reg/SI`` from +3.7 to -7.7 ps, ``u_match.decide_credit_reg/SI`` from +5.5 to -7.1 ps) and was rolled
back by the journal: the resizer re-estimates a changed net from its placement, and the estimate of these long scan
wires reads some 11 ps less delay than the extraction, more than the buffer adds. The rolled-back nets keep the estimate
in the session, which is why the session reads them negative afterwards. 9 buffers were tried, 8 roll-backs made, none
kept. On the ECO's database: 15 endpoints were under the margin at FF, 7 of them SI pins, the worst +4.1 ps on the same
``low_data[235]_reg/SI``; the repair tried a buffer on each of the 15 and kept none (4 roll-backs of the journal, the
last undoing the rest), and the session then read -7.3 ps. The cause is the same, and is found: the repair judges an SI
buffer on estimated against extracted wires.

The ECO's counts
----------------

Printed by the stages and counted by ``signoff run`` (figures of the ``frozen`` check):

.. list-table::
   :header-rows: 1

   * - Count
     - R10
   * - Cone cells copied (lanes 0 to 3 and the match unit)
     - 2,341 (571, 579, 598, 587 and 6), with 541 inputs and 265 register inputs moved
   * - Cells removed as dead
     - 43, each excepted in the frozen table
   * - Cells added by the repair
     - 3 buffers, each splitting a start register's loads from its cone loads
   * - Cells resized by the repair, new cells
     - 9
   * - Vt swaps on the routed database
     - 6, 5 of them new cells and 1 release 1.1's hold buffer ``hold6127`` (LVT to SLVT of the same size)
   * - Nets touched and routed by the function stage
     - 3,160, in one attempt, 0 router violations
   * - ``signoff run`` figures
     - cells_added 2,344 (goal at most 4,682), cells_removed 43, cells_resized 1, cells_moved 0 (goal 0),
       nets_rerouted 4,005 (goal at most 3,942)
   * - Rule 1 after the function route; trunk nets rerouted
     - 0 pieces; none

Sign-off verdict
----------------

.. code-block:: text

   signoff run signoff/grouse_crr_eco.toml -j 8 --record --out build/signoff/eco
   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        36 of 36 items passed, 130 s
   PASS  frozen       7 of 7 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  lvs          7 of 7 items passed, 218 s
   PASS  drc          3 of 3 items passed, 576 s
   PASS  mutants      2 of 2 items passed, 624 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail nets_rerouted: 4005 (at most 3942) [open: missed: 4,005 rerouted nets at best, ...]
   figures: ... synth_cells=44345 cell_area_um2=8303.1 wire_length_um=3.7142e+05 power_mw=107.04 period_ns=0.909
            setup_slack_ns=0.006915 hold_slack_ns=0.00411 timed_endpoints=48018 exceptions=2 excepted_endpoints=0
   SIGNOFF OPEN grouse_crr_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

   rule 1: count 0 PASS
   rule 2: count 0 PASS
   rule 3: count 0 PASS

   report_clock_slew: TT, 11377 clock pins, worst 56.3 ps at u_array.g_full.g_lane\[0\].g_lead.u_lane.host\[9\]_reg/CLK, 2 over 55 ps, 0 over 60 ps
   report_clock_slew: SS, 11377 clock pins, worst 66.4 ps at u_array.g_full.g_lane\[2\].g_other.u_lane.peer\[30\]_reg/CLK, 571 over 55 ps, 53 over 60 ps

The worst path of each mode, corner and check of the ECO's database (``timing/MODE/CORNER/CHECK.rpt`` of the
sign-off run), slack in ps:

.. code-block:: text

   func  SS setup       +6.9  u_array.g_full.g_lane[3].g_other.u_lane.u_fp64_add.a_sign_reg -> u_array.g_full.g_lane[3].g_other.u_lane.u_int64_alu.second_taken_reg
   func  SS hold       +13.4  u_packetizer.slot_status[5]_reg -> u_array.g_full.g_lane[0].g_lead.u_lane.u_int64_alu.g_delay[4].value[40]_reg
   func  TT setup     +255.0  core_rst_n -> tx_status[1]_reg
   func  TT hold       +12.0  u_packetizer.line_tag[18]_reg -> u_array.g_full.g_lane[0].g_lead.u_lane.g_dtype[4].dtype_reg
   func  FF setup     +312.8  core_rst_n -> tx_status[1]_reg
   func  FF hold        +4.1  u_array.g_full.g_lane[0].g_lead.u_lane.u_fp64_add.s3_total[31]_reg -> low_data[235]_reg
   shift SS setup    +9097.9  u_array.g_full.g_lane[3].g_other.u_lane.u_fp64_add.a_sign_reg -> u_array.g_full.g_lane[3].g_other.u_lane.u_int64_alu.second_taken_reg
   shift SS hold       +13.4  u_packetizer.slot_status[5]_reg -> u_array.g_full.g_lane[0].g_lead.u_lane.u_int64_alu.g_delay[4].value[40]_reg
   shift TT setup    +9346.0  core_rst_n -> tx_status[1]_reg
   shift TT hold       +12.0  u_packetizer.line_tag[18]_reg -> u_array.g_full.g_lane[0].g_lead.u_lane.g_dtype[4].dtype_reg
   shift FF setup    +9403.8  core_rst_n -> tx_status[1]_reg
   shift FF hold        +4.1  u_array.g_full.g_lane[0].g_lead.u_lane.u_fp64_add.s3_total[31]_reg -> low_data[235]_reg

Each lane's worst stage-1 path at SS (``make eco-stage1``, the flow's extraction), before (R7) and after:

.. list-table::
   :header-rows: 1

   * - Lane
     - Stage 1, R7
     - Stage 1, R10
     - Take flag, R7
     - Take flag, R10
   * - 0
     - +18.2 ps (adder, from ``peer[32]``)
     - +21.2 ps (the same path)
     - +178.3 ps
     - +29.8 ps
   * - 1
     - +191.0 ps
     - +93.2 ps (take flag)
     - +238.4 ps
     - +93.2 ps
   * - 2
     - +79.2 ps
     - +14.2 ps (take flag)
     - +163.5 ps
     - +14.2 ps
   * - 3
     - +152.4 ps
     - +6.9 ps (take flag)
     - +295.8 ps
     - +6.9 ps

The take flag, which the compare now drives through the FP64 order key, is the worst stage-1 path in lanes 1 to 3,
and the worst setup path of the design.

.. image:: r10-final.png
   :alt: Routed layout of the ECO's database in run R10

``runs/r10-final.png`` is the routed layout of the ECO's final database, written by ``flow/scripts/final.tcl`` and
reduced to 480 pixels wide with ImageMagick's ``convert -resize 480x -colors 32``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (release 1.1)
     - R10, ECO's database (release 1.2)
   * - Sign-off verdict
     - SIGNOFF PASS (release 1.1)
     - SIGNOFF OPEN (rerouted-net goal)
   * - Setup slack, worst of func and shift at SS, TT, FF
     - +18.2 ps (func, SS, lane 0 adder)
     - +6.9 ps (func, SS, lane 3 take flag)
   * - Hold slack, worst of every mode and corner
     - +3.7 ps (FF, ``low_data[235]_reg/SI``)
     - +4.1 ps (FF, the same pin)
   * - Clock-pin slew at TT, sign-off
     - 56.4 ps, none over 60 ps
     - 56.3 ps, none over 60 ps
   * - Clock-pin slew at SS, make clock-slew
     - 66.4 ps, 33 pins over 60 ps
     - 66.4 ps, 53 pins over 60 ps
   * - ``core_clk`` skew at SS and FF, own check
     - 74.4, 56.1 ps
     - 74.8, 56.4 ps
   * - ``host_clk`` skew at SS and FF, own check
     - 14.5, 12.8 ps
     - 14.5, 12.8 ps
   * - Clock skew, sign-off's measure
     - 65.5 ps
     - 66.5 ps
   * - Port registers from the mean, sign-off's measure
     - 23.6 ps
     - 24.3 ps
   * - Host tree against the core tree at SS
     - 9.4 ps
     - 8.5 ps
   * - Rules 1, 2 and 3, final database
     - 0, 0 and 0
     - 0, 0 and 0
   * - Cells at synthesis
     - 42,841
     - 44,345 (patched RTL)
   * - Placed cells, utilization
     - 52,343, 61.1%
     - 54,644, 62.1%
   * - SLVT share
     - 2.9%
     - 3.6%
   * - Wire, vias
     - 347,385 um, 513,905
     - 371,419 um, 557,052
   * - Wire on M6 and M7
     - 45,778 and 4,269 um
     - 48,198 and 5,358 um
   * - Power, IR drop
     - 105.2 mW, 1.71%
     - 107.0 mW, 1.71% (12 mV)
   * - Throughput, sustained workload
     - 281.63 Gb/s
     - 281.63 Gb/s
   * - Mutants, coverage
     - 27 of 30, 18 of 20; 100%, 100%
     - 27 of 30, 18 of 20 (patched RTL); 100%, 100%

R10's release 1.1 database gave the same figures as R7 in ``runs/signoff.csv`` (its 16 rows are unchanged).

What failed or went unchecked
-----------------------------

- The goal of at most 3,942 rerouted nets is missed (4,005), after three attempts; a fourth attempt met it after the
  release commit, with no release run yet.
- ``signoff run --release`` on the ECO's configuration fails on that goal alone.
- Hold on scan inputs stays under the repair's 8 ps margin (+4.1 ps at FF); the cause is read above, and no fix is in
  either release.
- The ECO's route rerouted 22 clock leaf nets (the trunks are held): clock-pin slew at SS reads 53 pins over 60 ps
  against R7's 33, and the TT limit is met (56.3 ps). Skew moved by at most 1 ps.
- The Vt stage swapped one cell of release 1.1 (``hold6127``) to SLVT; the frozen placement holds, since the cell keeps
  its place and size.
- The handoff manifest names the clone dirty: ``--record`` had written ``runs/signoff.csv`` in it, which the record's
  commit carries.
- R10's release 1.1 database is not byte-identical to R7's (the files first differ at byte 115,644), though every
  figure of ``runs/signoff.csv`` matches and the repair's edits were identical to the development pass's; which field
  differs was not read.
- The fourth attempt on rerouted nets ran only as a development run from R7's database, judged with ``signoff run``
  on its final database; it is not part of release 1.2.
