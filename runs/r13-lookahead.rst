R13: release 1.2 with the receive look-ahead mend, laid out and signed off
==========================================================================

R13 lays out release 1.2's RTL patch with the mended receive look-ahead (``eco/patches/rtl.patch``) as the ECO on
release 1.1's final database, and judges it. It ran at commit f67fba3 in the development build folder, on 8 threads:
``make eco-flow`` (114 minutes, the held-net stage included), ``make eco-signoff`` (36 minutes), ``make handoff``
and ``signoff run signoff/grouse_crr_eco.toml --release``, then ``scripts/report_crossings.sh`` on the ECO's database.
The build folder's release 1.1 stages are those of R12's clone, copied in; their inputs are unchanged since commit
1aa99cd, and the stages' stamps, which compare content, ran none of them again. Other runs shared the machine for the
whole time.

Verdicts:

- ``signoff run`` on ``signoff/grouse_crr_eco.toml``: ``SIGNOFF PASS`` (29 passed, goals 5 of 5 among them), with the
  lock check applicable and passing, equivalence with the mended patch's netlist (390 outputs, 11,312 registers and
  1,284 macro inputs proved), frozen, LVS, DRC, routing and slack.
- Every own check passed on the ECO's final database (scan shift, clocks and their self-test, rules 0, 0 and 0,
  floorplan, Vt mix, four-state reset).
- ``make handoff``: release 1.2's views written, the abstract's reserved-track count 0 with its failing copy, and
  every row of the model check within its limits.
- ``signoff run --release`` on ``signoff/grouse_crr_eco.toml``: ``SIGNOFF PASS`` (30 passed), the record check
  included.

Release 1.2 is signed off at commit f67fba3. ``signoff/pending`` was empty. The hand-off manifest names the tree
dirty, because ``--record`` had written ``runs/signoff.csv`` in it, which the record's commit carries.

The first trials
----------------

R13 began with two ECO runs of the mended patch, the second at commit ead6bb2, and one diagnostic after them, which
all stopped in the trial's route. The router's first attempt reached 10,092 and 2,083 markers after passes 0 and 1, and stopped in pass 2 with DRT-1231
on ``fifo_data[252]_reg/SE``. That pin's net, ``net4267``, is a scan-enable net that the route holds FIXED, more than
6 um from any new cell. The stage then removed that net's wires and called the router again in the same session:

- the first run's retry gave 12,040, 4,032, 3,472 and 2,191 markers after its first four passes and stalled at
  1,921; it was stopped at pass 63;
- the second run, which also cleared the touched nets' wires again before the retry, gave the same 12,040, 4,032 and
  3,472 and was stopped;
- a diagnostic with an incremental global route around the wire removal gave 18,998 and 6,765 and was stopped.

The retry's log has no DRT-0150 (reading the design): a second ``detailed_route`` in one session does not read the
database again, and so, as read from the log and not from the router's source, goes on from its own state at the
stop. A diagnostic trial that removed ``net4267``'s wires with the touched nets, so that its first
attempt already ran without them in a fresh session, routed clean on 7 threads in 29 minutes, over 12 passes: 10,123,
2,072, 1,559, 259, 28, 21, 11, 11, 1, 1, 1 and 0 markers. Commit f67fba3 therefore runs every attempt after the first
in a session of its own (``eco/scripts/eco_route_attempt.tcl``), on the database written before the first attempt.

The ECO
-------

- Cones: 266 changed registers (``rx_ready_reg`` among them), 2,525 cells copied with 581 inputs (``core_rst_n``
  joined behind its port buffers), 266 register inputs moved, 96 dead cells removed, 51,401 routed nets held FIXED.
- Trial: 3,409 touched nets. The first attempt stopped as before (10,092 and 2,083 markers, then DRT-1231 on
  ``fifo_data[252]_reg/SE`` in pass 2); the second, in its own session without ``net4267``'s wires, gave the
  diagnostic's 12 passes, marker for marker, and ended with 0 markers after 28 minutes. Rule 1: 0 pieces.
- Repair on the trial's extracted wires: setup at SS from -14.5 to +2.7 ps by 3 load splits and 5 resized cells, hold
  at FF +4.1 ps unchanged.
- Function stage: 3,412 touched nets. The first attempt stopped in the same way (9,936 and 2,022 markers, the same
  pin); the second gave 9,960, 2,012, 1,483, 303, 106, 69, 18, 4 and 0 markers in 22 minutes. Rule 1: 0 pieces.
- Vt stage: setup at SS from -10.6 to +9.1 ps with one swap, ``hold6127`` to SLVT of the same size.
- Final: 58,987 cells and 72,323 fill cells.

``signoff run`` counted:

.. code-block:: text

   cells_added 2528 (goal at most 5050)   cells_removed 96   cells_resized 1
   cells_moved 0 (goal 0)                 nets_rerouted 4077 (goal at most 4170)

The worst path of each mode, corner and check of the ECO's database (``timing/MODE/CORNER/CHECK.rpt`` of the
sign-off run), slack in ps:

.. code-block:: text

   func  SS setup       +9.1  u_array.g_full.g_lane[0].g_lead.u_lane.u_fp64_add.b_sign_reg -> u_array.g_full.g_lane[0].g_lead.u_lane.u_int64_alu.second_taken_reg
   func  SS hold       +10.1  scan_in[3] -> u_fetch_host.outstanding[5]_reg
   func  TT setup     +259.3  core_rst_n -> rx_ready_reg
   func  TT hold       +11.6  scan_in[3] -> u_fetch_host.outstanding[5]_reg
   func  FF setup     +315.2  core_rst_n -> rx_ready_reg
   func  FF hold        +4.1  u_array.g_full.g_lane[0].g_lead.u_lane.u_fp64_add.s3_total[31]_reg -> low_data[235]_reg
   shift SS setup    +8475.5  axi_arready -> host_open_reg
   shift SS hold       +10.1  scan_in[3] -> u_fetch_host.outstanding[5]_reg
   shift TT setup    +8658.3  axi_arready -> host_open_reg
   shift TT hold       +11.6  scan_in[3] -> u_fetch_host.outstanding[5]_reg
   shift FF setup    +8752.1  axi_arready -> axi_araddr[34]_reg
   shift FF hold        +4.1  u_array.g_full.g_lane[0].g_lead.u_lane.u_fp64_add.s3_total[31]_reg -> low_data[235]_reg

The worst stage-1 path of lanes 0 to 3 at SS (``make eco-stage1``), each ending at the lane's take flag, reads +9.1,
+60.7, +14.3 and +27.3 ps. Clock-pin slew (``make clock-slew``) is 56.3 ps at TT with none over 60 ps, and 66.4 ps at
SS with 53 pins over 60 ps. The core clock's skew is 75.1 ps at SS, and its port registers lie within 22.1 ps of the
mean (own check). ``make eco-si-hold`` found 5 SI endpoints under 8 ps of hold at FF, the worst +4.1 ps, tried 16
hold buffers and kept none. The crossings on the ECO's database (``scripts/report_crossings.sh``, the release 1.2
line of ``make crossings``) allow ``host_clk`` 14.0 ps early and 9.3 ps late, both bound by FF hold on the paths of
R12; release 1.1's database is R12's, with 14.4 and 9.0 ps.

.. image:: r13-final.png
   :alt: Routed layout of the ECO's database in run R13

``runs/r13-final.png`` is the routed layout of the ECO's final database, written by ``flow/scripts/final.tcl`` and
reduced to 480 pixels wide with ImageMagick's ``convert -resize 480x -colors 32``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (release 1.2 at 1aa99cd)
     - R13 (release 1.2 at f67fba3)
   * - Sign-off verdict of the ECO's configuration
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - cells_added; nets_rerouted
     - 2,344 (at most 4,682); 3,795 (at most 3,942)
     - 2,528 (at most 5,050); 4,077 (at most 4,170)
   * - Setup, worst of every mode and corner
     - +7.3 ps (func, SS)
     - +9.1 ps (func, SS)
   * - Hold, worst of every mode and corner
     - +4.1 ps (FF)
     - +4.1 ps (FF)
   * - Clock-pin slew at TT; pins over 60 ps at SS
     - 56.3 ps; 53
     - 56.3 ps; 53
   * - Rules 1, 2 and 3, final database
     - 0, 0 and 0
     - 0, 0 and 0
   * - Cells at synthesis
     - 44,345
     - 44,404
   * - Power
     - 107.0 mW
     - 107.1 mW
   * - ``host_clk`` offset allowed, early and late
     - 13.9 and 9.2 ps
     - 14.0 and 9.3 ps

What failed or went unchecked
-----------------------------

- Each route of the ECO still stops once: the first attempt of the trial and of the function stage ends in pass 2 with
  DRT-1231 on ``fifo_data[252]_reg/SE``, and only the attempt in a session of its own routes. In the router's source
  as the public code index holds it (not checked to be the installed version), DRT-1231 is raised when a routing
  worker holds a pin none of whose access points lies inside its route box; why pass 2 builds such a worker around
  this pin, on a net the route holds and away from every new cell, was not found. Each stop costs about seven
  minutes.
- The rerouted nets (4,077) lie 93 under the goal of 4,170, closer than R12's 147.
- Hold on scan inputs stays under the ECO's own 8 ps margin (+4.1 ps at FF, non-negative); no fix is in either release.
- The ECO's route still reroutes clock leaf nets beside the new cells: 53 clock pins over 60 ps at SS against
  release 1.1's 33 (the TT limit is met).
- The Vt stage swaps one cell of release 1.1 (``hold6127``) to SLVT of the same size; frozen placement holds.
- R13 did not rebuild release 1.1 from an empty build folder; R12 did, at 1aa99cd, and no input of release 1.1 has
  changed since.
