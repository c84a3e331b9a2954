R9: the ECO's repair found on a trial route, trunks held, and the first judged ECO database
=========================================================================================

R9 is the second development run of the functional ECO, on 8 threads, from release 1.1's final database as run R7
built it (stages copied into the build folder and found up to date by content), not from an empty build folder. It
took several passes, each named below with what it changed; the figures at the end come from the last pass, with the
scripts of commit dac2248, and were read with ``make run-own-checks``, ``signoff run signoff/grouse_crr_eco.toml``
(without ``--record``), ``make eco-stage1`` and ``make eco-si-hold`` on its final database.

The repair's second route
-------------------------

R8 ended with the repair's route stopping on ``low_data[124]_reg/SE`` without an access point (DRT-1231). Two fixes
were tried on R8's function database (commit d30d431 and a follow-up):

- Only the cells that the repair adds or resizes were legalized, with two free sites on each side and every other cell
  locked, and only their 22 nets rerouted. The router stopped on the same pin at 80% of its first pass. No new cell
  stands within 3 um of that flop: its scan-enable net had been ripped up and rerouted by the function route itself,
  and the next route could not reach the pin again.
- Every instance's stored pin access was cleared before the route, as release 1.1's route does. The router stopped on
  the same pin at the same point.

A repair on the placed cones before the one route was tried next, with release 1.1's extraction for every untouched
net and the placement estimate for the touched ones. The estimate read setup at +64.3 ps at SS where the extraction of
the routed cones reads -25.1 ps, so it cannot steer the repair, and its hold repair stopped on a copied cell
(RSZ-3009). It was dropped.

What stands now: the function stage runs twice on the same placed cones (``make eco-trial``, ``make eco-function``).
The trial is routed and extracted, ``eco/scripts/eco_repair.tcl`` finds the repair on it and writes the changes as a
list of edits (new nets and cells, new masters, moved pins), and the final run applies the edits to the same placed
cones, legalizes only the edited cells with two free sites each side, and routes once. Copy and placement are the same
in both runs (43 removed cells, the same names).

Clock trunks
------------

The first final route with the edits ended with 0 router violations, but rule 1 counted 12 pieces of trunk wiring
below M6 on two trunk nets (``clknet_0_core_clk`` and a lane-0 gated-clock trunk) that the router had ripped up near
new cells. The trunk reroute of release 1.1 still had 44 markers after six passes, and was stopped. Holding the 838
trunk nets as special nets let the route end clean, but the router then crashed as it wrote the access points back
(signal 11 in ``dbITerm::setAccessPoint``). The router keeps a net whose wires are FIXED, so the function stage now
sets the trunk nets' wires to FIXED before it routes and back to ROUTED after (``eco/scripts/wire_type.py``). The
script decodes and encodes each wire; on R7's database a round trip over all 54,034 routed nets gave a DEF whose NETS
section is byte for byte the original, and a planted change of one point made it fail ("changed in more than its wire
type"). Holding every routed net FIXED, so that the router could reroute only the touched nets, was tried too: it
stopped on ``fifo_data[252]_reg/SE`` without access (DRT-1231) and then still read 3,644 markers after five passes,
and was stopped.

Four-state reset simulation
---------------------------

The own checks on the first judged ECO database passed except the four-state reset simulation of the patched RTL,
which saw ``tx_data`` unknown in one of 59 valid cycles, after the core reset alone. The cause is in the simulator, not
the logic: Icarus Verilog held the port expression ``.fp64 (g_dtype[0].dtype == DTYPE_FP64)``, which reads a generate
block's register, at X, so an INT64 operand with a NaN's bit pattern made the ALU's NaN flag X. The RTL patch now
names the signal (``assign fp64 = ...``) and the check passes on the patched RTL (14 passed); release 1.1's RTL
passes as before. Synthesis maps the renamed RTL differently (44,345 cells against 44,369), so the cones became 2,341
cells (571, 579, 598 and 587 a lane and 6 in the match unit) and the goals were derived again from them in the
specification (Release 1.2 as a functional ECO): cells added at most 4,682, rerouted nets at most 3,942.

Setup after the route
---------------------

On that first judged database (the earlier patch), setup on the flow's extraction and in ``signoff run`` read
-14.7 ps at SS, on lane 3's take flag (20 of 23,625 endpoints, -59.2 ps in all), where the repair had read +5.4 ps
on the trial: the final run routes every touched net afresh, so its wires differ from the trial's. Lane 0's adder
path from ``peer[32]`` read -4.4 ps: its output net, rerouted because it gained a load, has 1.6 fF more wire than in
R7. ``eco/scripts/eco_vt.tcl`` (``make eco-vt``) now swaps cells on the worst path from LVT to the SLVT cell of the
same size on the routed database, new cells first, with no cell moved and no wire changed; on that database it took
five swaps (four new cells and release 1.1's hold buffer ``hold6127``) to +7.8 ps, with hold unchanged.

Figures of the judged database
------------------------------

The judged database is the first final database of the ECO, built with the earlier RTL patch (commit d30d431's
``eco/patches/rtl.patch``), the trial and edits, the trunks held FIXED, and no Vt stage. ``signoff run`` on
``signoff/grouse_crr_eco.toml`` (without ``--record``) gave ``SIGNOFF FAIL``: 27 checks passed, among them lock,
design, bench, mutants, coverage, equiv (the layout against the resynthesized netlist), rtl, gatesim, frozen (7 of 7,
the 43 removed cells excepted), lvs, drc, routing, sdc, power and ir; three failed:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.014731 ns (at least 0), u_array.g_full.g_lane[3].g_other.u_lane.u_fp64_add.b_sign_reg/QN
                      to u_array.g_full.g_lane[3].g_other.u_lane.u_int64_alu.second_taken_reg/D; 20 of 23625 endpoints miss, by 0.0592 ns in all
   FAIL  goals        fail nets_rerouted: 4173 (at most 4014)
   ERROR record       runs/signoff.csv has no row for grouse_crr_eco: run once with --record, and commit it

The function stage counted 3,233 touched nets; the other 940 rerouted nets are untouched nets that the router ripped
up and rerouted beside the new cells. Hold was +4.1 ps and power 106.98 mW (105.20 mW in R7), and the function
stage's route ended with 0 violations in one attempt, rule 1 at 0.

The own checks on that database (``make run-own-checks FINAL=build/eco/final``) passed the scan shift simulation
through every chain, clock skew and port registers, the host tree against the core tree, the three rules, floorplan
and scan targets and the Vt mix, and failed the four-state reset simulation as above.

``make eco-stage1`` on it, each lane's worst stage-1 path at SS on the flow's extraction, before (R7) and after:

.. list-table::
   :header-rows: 1

   * - Lane
     - Release 1.1 (R7)
     - Judged ECO database, before the Vt stage
   * - 0
     - +18.2 ps (FP64 adder, from ``peer[32]``)
     - -4.4 ps (the same path)
   * - 1
     - +191.0 ps
     - +91.1 ps (take flag)
   * - 2
     - +79.2 ps
     - -1.8 ps (take flag)
   * - 3
     - +152.4 ps
     - -14.7 ps (take flag)

``runs/r9-final.png`` is the routed layout of the judged database, written by ``flow/scripts/final.tcl`` and reduced
to 480 pixels wide with ImageMagick's ``convert -resize 480x -colors 32``.

The current scripts
-------------------

With the renamed RTL patch (2,341 cone cells, the same 43 removed cells) and the scripts of commit dac2248, the
trial's route stopped in its first attempt on ``fifo_data[252]_reg/SE`` without an access point (DRT-1231). No new
cell stands within 4 um of that flop, and its scan-enable net (62 pins) has no pin on a new cell, so the router reached
the pin in a worker beside new routing and found its access gone. The stage then rerouted that net in a second
attempt, which read 13,081, 5,226, 4,660, 3,181 and then 2,854 to 2,596 violations over nine passes, where the
trial's clean routes read about 10,400, 2,800 and a few hundred, and it was stopped. The same stop on the same pin,
and the same stall, came in the pass that held every routed net FIXED, so holding the nets neither avoids the stop nor
causes the stall: as in R8, rerouting a scan-enable net of some 60 pins is what the router does not finish.

The last pass legalized the new cells with one free site on each side (``set_placement_padding -instances``, the
rest as commit dac2248). Its trial routed the 3,157 touched nets in one attempt with 0 router violations (9,690,
2,211, 1,622, 290, 54 and 4 after the first passes) and 0 unrouted nets, and rule 1 counted 0 pieces. That padding is
now in ``eco/scripts/eco_function.tcl``. Why abutting new cells took the access of a scan-enable pin with no new cell
within 4 um is not proven; the router chooses access patterns for each row of abutting cells, which new cells join.
The padded trial reads setup -45.8 ps at SS on its extraction. Its repair stopped on RSZ-0074 (the resizer's
rebuffering of a cone-loaded net whose global route it could not read) in its first pass; with buffering left out of
every resizer pass (``-skip_buffering``, new buffers coming only from the load splits) it took the estimate to -2.0 ps
with 3 load splits and 9 resized cells. This pass's final route, Vt stage and final views were not reached before this
record was written.

What was not run
----------------

- No ECO database of the current scripts has been judged, and with them only the trial has been routed:
  ``make eco-signoff``, ``make eco-si-hold``,
  ``make handoff`` from the ECO's database and ``signoff run --release`` on either configuration are open.
- The Vt stage was run on the judged database only; the database it wrote was not judged by ``signoff run``.
- The hold repair on scan inputs was not read again on an ECO database (``make eco-si-hold`` exists for it).
- No part of R9 ran from an empty build folder.
