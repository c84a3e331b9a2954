R14: release 1.2's release run at f67fba3, signed off
=====================================================

R14 is ``make signoff`` from an empty build folder on 8 threads, in a fresh clone of the repository at commit
f67fba3, with the locked limits beside it. It rebuilt release 1.1 from its RTL to GDS, judged it, ran the functional
ECO with the mended receive look-ahead on its final database and judged that. It took 265 minutes, with R13's runs
and two CI runs beside it for most of that time (R12 took 257). ``make handoff`` then wrote release 1.2's views from the
ECO's database, and ``signoff run --release`` ran on both configurations, in the same clone.

Verdicts:

- Release 1.1, ``signoff/grouse_crr.toml``: ``SIGNOFF PASS`` (28 passed), with the lock check applicable and passing,
  and its figures of ``runs/signoff.csv`` those of R7 and R12 (setup +18.2 ps, hold +3.7 ps); every own check
  passed, rules 0, 0 and 0, clock-pin slew 56.4 ps at TT.
- Release 1.2, ``signoff/grouse_crr_eco.toml``: ``SIGNOFF PASS`` (29 passed, goals 5 of 5 among them), with the lock
  check applicable and passing; every own check passed on the ECO's final database, rules 0, 0 and 0.
- ``make handoff``: release 1.2's views written, the abstract's reserved-track count 0 with its failing copy, and
  every row of the model check within its limits.
- ``signoff run --release``: ``SIGNOFF PASS`` on ``signoff/grouse_crr.toml`` (29 passed) and on
  ``signoff/grouse_crr_eco.toml`` (30 passed), the record check included on both.

Release 1.2 is signed off at commit f67fba3 from an empty build folder. ``signoff/pending`` was empty. The hand-off
manifest names the clone dirty, because ``--record`` had written ``runs/signoff.csv`` in it.

The ``runs/signoff.csv`` that ``--record`` wrote in the clone is the same, byte for byte, as R13's, which the record of
R13 carries: release 1.2's figures came out the same from an empty build folder as on R12's release 1.1 database.

The ECO
-------

The stages ran as in R13, with the same figures: 2,525 cone cells copied with 581 inputs, 96 dead cells removed, the
trial's and the function stage's first route attempts stopped in pass 2 with DRT-1231 on ``fifo_data[252]_reg/SE``
and their second attempts, each in a session of its own, routed with 0 violations (3,410 and 3,413 nets rerouted by
the stage's own count), and one Vt swap (``hold6127``) from -10.6 to +9.1 ps at SS. ``signoff run`` counted
cells_added 2,528 (at most 5,050), cells_removed 96, cells_resized 1, cells_moved 0 and nets_rerouted 4,077 (at most
4,170). Setup is +9.1 ps at SS, hold +4.1 ps at FF, power 107.1 mW. Clock-pin slew is 56.3 ps at TT with none over
60 ps, and 66.4 ps at SS with 53 pins over 60 ps (release 1.1: 33). ``make eco-si-hold`` found 5 SI endpoints under
8 ps of hold at FF, the worst +4.1 ps, tried 16 hold buffers and kept none.

What failed or went unchecked
-----------------------------

- As in R13: each route of the ECO stops once before it routes, the rerouted nets lie 93 under their goal, hold on scan
  inputs is under the ECO's own 8 ps margin, 53 clock pins are over 60 ps at SS, and the Vt stage swaps one cell of
  release 1.1.
- R14's databases were not compared byte for byte with R13's; the figures of ``runs/signoff.csv`` are the same.
