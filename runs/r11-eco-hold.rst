R11: the ECO's route with every net clear of the new cells held
===============================================================

R11 is a development run of the functional ECO on 8 threads, from release 1.1's final database as R7 and R10 built
it (stages copied into the build folder and found up to date by content), not from an empty build folder. It tried
the fourth hold scheme that R10's record names, after R10's release commit, and its scripts are those of the commit
that adds this record. Its figures come from ``signoff run signoff/grouse_crr_eco.toml`` (without ``--record``),
``make run-own-checks``, ``make clock-slew``, ``make eco-stage1`` and ``make eco-si-hold`` on its final database.

The change
----------

``make eco-hold`` runs the function stage once up to the new cells' placement and stops, and
``eco/scripts/hold_nets.py`` lists the routed nets to hold: every clock trunk net, and every other routed net none of
whose M1 and M2 wires crosses a new cell. Of 54,034 routed nets it held 51,566 and left 2,468 free. The trial and the
function stage then hold those nets' wires FIXED, where R10 held the 838 trunk nets alone. The placement is the same
as R10's: the legalizer does not read wires, and the first experiment's list, made from another stage's placement, was
the same file byte for byte.

Its trial routed in one attempt with 0 violations (9,690, 2,211, 1,622, 349, 49, 29, 6, 6 and 0 over the passes,
against R10's 290, 54 and 4 from the fourth pass on), and read setup -41.8 ps at SS (R10: -45.8 ps). The repair
found the same 3 load splits and 9 resized cells, and read -5.5 ps on estimated wires (R10: -2.0 ps). The function
stage's route ended with 0 violations in one attempt and rule 1 at 0, setup -7.9 ps at SS, and the Vt stage took it to
+7.3 ps with 5 swaps, 4 of them new cells and 1 release 1.1's ``hold6127``, as in R10.

Figures
-------

``signoff run`` gave ``SIGNOFF FAIL`` on the record alone, since a development run writes no row: 29 checks passed,
among them lock, design, bench, mutants, coverage, equiv, rtl, gatesim, frozen (7 of 7), lvs, drc, routing, slack,
clocks, power and ir, and goals (5 of 5):

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for grouse_crr_eco: run once with --record, and commit it
   SIGNOFF FAIL grouse_crr_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (release 1.2)
     - R11
   * - nets_rerouted (goal at most 3,942)
     - 4,005
     - 3,795
   * - cells_added, cells_resized, cells_moved
     - 2,344, 1, 0
     - 2,344, 1, 0
   * - Setup, hold (sign-off)
     - +6.9 ps (SS), +4.1 ps (FF)
     - +7.3 ps (SS), +4.1 ps (FF)
   * - Stage 1 of lanes 0 to 3 at SS (``make eco-stage1``)
     - +21.2, +93.2, +14.2, +6.9 ps
     - +19.9, +92.1, +9.2, +7.3 ps
   * - Clock-pin slew at TT, and at SS (``make clock-slew``)
     - 56.3 ps, none over 60 ps; 66.4 ps, 53 over 60 ps
     - 56.3 ps, none over 60 ps; 66.4 ps, 53 over 60 ps
   * - ``core_clk`` skew at SS, host tree against the core tree
     - 74.8 ps, 8.5 ps
     - 74.8 ps, 8.5 ps
   * - Own checks (scan shift, clocks, rules 0, 0, 0, floorplan, Vt mix 3.6% SLVT, four-state reset)
     - all passed
     - all passed
   * - SI endpoints under 8 ps of hold at FF (``make eco-si-hold``)
     - 7, worst +4.1 ps
     - 8, worst +4.1 ps
   * - Power, wire
     - 107.04 mW, 371,419 um
     - 107.04 mW, 371,398 um

What was not run
----------------

- R11 is not a release run: it did not start from an empty build folder, ``--record`` was not given, and
  ``make handoff`` and ``signoff run --release`` were not run on its database. Release 1.2 remains R10's, not signed
  off.
- The clock leaves' reroute was not counted again: clock-pin slew at SS still reads 53 pins over 60 ps.
