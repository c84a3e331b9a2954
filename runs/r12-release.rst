R12: release 1.2's release run, signed off
==========================================

R12 is ``make signoff`` from an empty build folder on 8 threads, in a fresh clone of the repository at commit 1aa99cd,
with the locked limits beside it. It rebuilt release 1.1 from its RTL to GDS, judged it, ran the functional ECO on
its final database with the net hold of R11 and judged that. It took 257 minutes, with other jobs on the machine
beside it for most of that time (R10 took 199). ``make handoff`` then wrote release 1.2's views from the ECO's
database, and ``signoff run --release`` ran on both configurations, in the same clone.

Verdicts:

- Release 1.1, ``signoff/grouse_crr.toml``: ``SIGNOFF PASS`` (28 passed), with the lock check applicable and passing,
  and every figure of ``runs/signoff.csv`` unchanged from R7 and R10 (setup +18.2 ps, hold +3.7 ps); every own check
  passed, rules 0, 0 and 0, clock-pin slew 56.4 ps at TT.
- Release 1.2, ``signoff/grouse_crr_eco.toml``: ``SIGNOFF PASS`` (29 passed, goals 5 of 5 among them), with the lock
  check applicable and passing; every own check passed on the ECO's final database, rules 0, 0 and 0.
- ``make handoff``: release 1.2's views written, the abstract's reserved-track count 0 with its failing copy, and
  every row of the model check within its limits.
- ``signoff run --release``: ``SIGNOFF PASS`` on ``signoff/grouse_crr.toml`` (29 passed) and on
  ``signoff/grouse_crr_eco.toml`` (30 passed), the record check included on both.

Release 1.2 is signed off at commit 1aa99cd. ``signoff/pending`` was empty. The hand-off manifest names the clone
dirty, because ``--record`` had written ``runs/signoff.csv`` in it, which the record's commit carries (the ECO's setup,
hold, power and wire rows changed from R10's).

The ECO
-------

The stages ran the scripts of R11, and every figure that R11's record gives came out the same: 2,341 cone cells
copied with 541 inputs and 265 register inputs moved, 43 dead cells removed, 51,401 routed nets held FIXED, the trial
routed in one attempt, the repair's 3 load splits and 9 resized cells, the function stage's route with 0 violations in
one attempt over 3,160 touched nets, rule 1 at 0, and 5 Vt swaps (``hold6127`` among them) from -7.9 ps to +7.3 ps at
SS. ``signoff run`` counted:

.. code-block:: text

   cells_added 2344 (goal at most 4682)   cells_removed 43   cells_resized 1
   cells_moved 0 (goal 0)                 nets_rerouted 3795 (goal at most 3942)

The worst path of each mode, corner and check of the ECO's database (``timing/MODE/CORNER/CHECK.rpt`` of the
sign-off run), slack in ps:

.. code-block:: text

   func  SS setup       +7.3  u_array.g_full.g_lane[3].g_other.u_lane.u_fp64_add.a_sign_reg -> u_array.g_full.g_lane[3].g_other.u_lane.u_int64_alu.second_taken_reg
   func  SS hold       +10.4  scan_in[3] -> u_fetch_host.outstanding[5]_reg
   func  TT setup     +255.2  core_rst_n -> tx_status[1]_reg
   func  TT hold       +11.6  scan_in[3] -> u_fetch_host.outstanding[5]_reg
   func  FF setup     +312.8  core_rst_n -> tx_status[1]_reg
   func  FF hold        +4.1  u_array.g_full.g_lane[0].g_lead.u_lane.u_fp64_add.s3_total[31]_reg -> low_data[235]_reg
   shift SS setup    +8475.0  axi_arready -> host_open_reg
   shift SS hold       +10.4  scan_in[3] -> u_fetch_host.outstanding[5]_reg
   shift TT setup    +8657.9  axi_arready -> host_open_reg
   shift TT hold       +11.6  scan_in[3] -> u_fetch_host.outstanding[5]_reg
   shift FF setup    +8752.3  axi_arready -> axi_araddr[34]_reg
   shift FF hold        +4.1  u_array.g_full.g_lane[0].g_lead.u_lane.u_fp64_add.s3_total[31]_reg -> low_data[235]_reg

Stage 1 of lanes 0 to 3 at SS (``make eco-stage1``) reads +19.9, +92.1, +9.2 and +7.3 ps, the take flag binding in
lanes 1 to 3. Clock-pin slew (``make clock-slew``) is 56.3 ps at TT with none over 60 ps, and 66.4 ps at SS with 53
pins over 60 ps (release 1.1: 33). ``make eco-si-hold`` found 8 SI endpoints under 8 ps of hold at FF, the worst
+4.1 ps, tried 15 hold buffers and kept none, for the cause that R10's record gives.

.. image:: r12-final.png
   :alt: Routed layout of the ECO's database in run R12

``runs/r12-final.png`` is the routed layout of the ECO's final database, written by ``flow/scripts/final.tcl`` and
reduced to 480 pixels wide with ImageMagick's ``convert -resize 480x -colors 32``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (release 1.1)
     - R10 (commit 88d7409)
     - R12 (release 1.2)
   * - Sign-off verdict of the ECO's configuration
     - (release 1.1: SIGNOFF PASS)
     - SIGNOFF OPEN, rerouted-net goal
     - SIGNOFF PASS
   * - nets_rerouted (goal at most 3,942)
     -
     - 4,005
     - 3,795
   * - Setup, worst of every mode and corner
     - +18.2 ps (func, SS)
     - +6.9 ps (func, SS)
     - +7.3 ps (func, SS)
   * - Hold, worst of every mode and corner
     - +3.7 ps (FF)
     - +4.1 ps (FF)
     - +4.1 ps (FF)
   * - Clock-pin slew at TT; pins over 60 ps at SS
     - 56.4 ps; 33
     - 56.3 ps; 53
     - 56.3 ps; 53
   * - Rules 1, 2 and 3, final database
     - 0, 0 and 0
     - 0, 0 and 0
     - 0, 0 and 0
   * - Cells at synthesis
     - 42,841
     - 44,345
     - 44,345
   * - Power
     - 105.2 mW
     - 107.0 mW
     - 107.0 mW

What failed or went unchecked
-----------------------------

- Hold on scan inputs stays under the ECO's own 8 ps margin (+4.1 ps at FF, non-negative); no fix is in either release.
- The ECO's route still reroutes clock leaf nets beside the new cells: 53 clock pins over 60 ps at SS against
  release 1.1's 33 (the TT limit is met).
- The Vt stage swaps one cell of release 1.1 (``hold6127``) to SLVT of the same size; frozen placement holds.
- R12's release 1.1 database was not compared byte for byte with R7's or R10's; its figures in ``runs/signoff.csv``
  are the same.
