R8: FP64 minimum and maximum as a functional ECO on release 1.1's database
===========================================================================

R8 is the first whole run of the functional ECO (``make eco-flow``, then ``make eco-signoff``) on 8 threads. It
started from release 1.1's final database as run R7 built it (stages copied into the build folder and found up to date
by content at the commits of this run), not from an empty build folder, so it is a development run of release 1.2 and
not its release run. The function stage's database comes from its second run, which gave a database byte for byte
equal to the first; it was kept when a later change to ``eco/scripts/eco_route.tcl`` touched only routes that end with
markers, which this stage's route did not.

Copied cones
------------

The patch changes 265 registers. ``eco/scripts/eco_cones.py`` found their fan-in cones in the resynthesized netlist
(44,369 cells against 42,841 for release 1.1): 2,413 cells with 541 inputs, every input a register output that keeps
its name in release 1.1's database.

.. code-block:: text

   changed_registers 265
   cone_cells 2413
   cone_cells u_array.g_full.g_lane[0]: 623
   cone_cells u_array.g_full.g_lane[1]: 596
   cone_cells u_array.g_full.g_lane[2]: 593
   cone_cells u_array.g_full.g_lane[3]: 595
   cone_cells u_match: 6
   boundary_pin 541

The cones are larger than the change's estimate of 350 cells a lane. The synthesized key takes about 125 XNOR gates a
lane, and its control (bit 63 and the datatype, 63 loads an operand) about 85 buffers, as DR-19 expected. Only 43
cells of release 1.1 went dead: 41 gates and 2 hold buffers. The old compare's gates also feed other logic of the lane,
which stays, so the ECO adds a compare rather than replacing one.

Compare stage before the change (DR-19)
---------------------------------------

``eco/scripts/report_stage1.tcl`` reads each lane's worst path into its stage-1 registers and into the take flag, at
SS on the flow's own extraction of the final database. On release 1.1 the take flag had 163.5 to 295.8 ps of slack in
every lane, so the order key was chosen over the FP64 adder's magnitude compare. The worst stage-1 path of lane 0 is
the adder's, from ``peer[32]``, at +18.2 ps, the design's tightest.

Routing the cones
-----------------

The function step placed the 2,413 cells with every start cell locked (largest move 9.4 um, HPWL +2%) and routed the
3,229 touched nets in one attempt with 0 router violations and 0 unrouted nets (24 minutes). Rule 1 then counted 0
pieces, so the trunk reroute was not needed. The first attempt at this step crashed in the dead-gate sweep, which held
nets by handle and met one it had destroyed; the sweep now holds them by name.

Setup after the copy
--------------------

On the extracted wires of the routed cones, setup read -25.1 ps at SS, on two causes:

.. code-block:: text

   eco: routed, setup WNS -25.1 ps at SS and 314.1 ps at FF, hold WNS 11.9 ps at SS and 4.0 ps at FF

- Lane 2's take flag, -25.1 ps: the copied key's control is a NAND2x1 driving nine loads at 161.6 ps slew, then two
  BUFx2 in a row. The resizer fixed it by sizing and Vt swaps of new cells (4 resized).
- Lane 0's adder path from ``peer[32]``, -19.0 ps on 20 endpoints: the cones' loads on ``peer[32]``'s output net raised
  its slew to 143.6 ps, which slowed the release 1.1 hold buffer behind it to 138 ps. The resizer could not split the
  load off a held driver (RSZ-0075).

A first fix put a buffer in front of every cone input (541 buffers beside their registers). Detailed routing then
stalled at 557 markers after ten iterations, with the buffers packed against the registers, and the run was stopped.
The repair stage now does it only where it is needed: for each start register whose own paths still fail setup after
the resizer, the cone's loads move behind one new BUFx2 beside it. That was one register (``peer[32]`` of lane 0, three
loads), and with one more buffer from the resizer, setup read +1.1 ps at SS on the estimated wires of the changed nets.

.. code-block:: text

   eco: 3 cone loads of u_array.g_full.g_lane[0].g_lead.u_lane.peer[32]_reg/QN moved behind eco_split_0
   eco: after 1 load splits, setup WNS -5.8 ps at SS and 314.1 ps at FF, hold WNS 11.9 ps at SS and 4.0 ps at FF
   eco: after repair, on estimated wires for the new nets, setup WNS 1.1 ps at SS and 314.1 ps at FF, hold WNS 11.9 ps at SS and 4.0 ps at FF

The resizer first stopped with RSZ-0074 on an untouched net whose global routes it could not read, and then crashed in
the global router's callback while swapping a cell. The stage now holds every start cell and every net without a new
pin, gives the resizer the placement estimate as its source for the nets it changes, and reads the extracted wires for
everything else.

Routing the repair
------------------

The repair added 2 cells and resized 4, and at first only their 13 nets lost their wires. The router stopped on
DRT-1231, a scan-enable pin of ``low_data[124]_reg`` without an access point beside a new cell, so that net lost its
wires too. The second attempt ended with 170 markers (69 end-of-line keep-outs, 66 shorts, 17 spacing) on 82 nets
around the rerouted scan-enable net and the new nets. Taking those 82 nets into a third attempt made it worse (872
markers after the first pass, 363 after three), and that attempt was stopped. The repair stage now reroutes the nets of
every cell that the ECO added, together, as the function step did when it ended clean. That route (2,956 nets) also
stopped once on the same DRT-1231 and then read 15,960, 8,824 and 8,320 markers after its first three passes, where
the function step's read 9,517, 610 and 131. Releasing the resizer's holds (``set_dont_touch`` on release 1.1's
cells and nets) before the route gave exactly the same 15,960 and 8,824, so the holds are not the cause, and that
change was taken out again. What the failing routes share is the rerouted scan-enable net of ``low_data[124]_reg``,
a buffered net with about 60 loads across the core, which the route takes up only because a new cell beside that
flop left its SE pin without an access point. That is the next thing to remove (keep new cells off the pins of their
neighbours before legalization, rather than reroute the neighbour's net); it has not been tried.

Hold on scan inputs
-------------------

Release 1.1 ended with hold +3.7 ps at FF on scan SI pins fed straight from the previous flop's QN, under the repair's
8 ps margin, and the ECO's database reads the same pins (``low_data[235]_reg/SI`` +4.0 ps at FF on the flow's
extraction). The cause was read on R7's routed database, with R7's ECO session set up again, and the resizer's journal
on. The resizer does take these endpoints and inserts a hold buffer on each, then rolls every one back (20 rollbacks).
The rollback is its slew guard, which undoes a move when the driver's slew rises more than 1.2 times. The slew before
comes from the SPEF and the slew after from the resizer's own estimate of the edited net, and on these shared QN nets
(an SI load 2 um from the driver and the functional loads 30 to 34 um away) the estimate reads 1.17 to 1.29 times the
extraction. Each rollback also leaves the net without wires in the session, so that the session read these pins at -10
to 0 ps where the extraction gives +3.5 to +6.8 ps. With ``-allow_setup_violations`` the same rollbacks happen, so
setup is not the cause, and neither the SI arcs (one unconditional arc keeps SI timed with scan_en at 0) nor the
buffer limit is. Putting an HB1xp67 in front of each such SI pin before the repair (``insert_buffer`` with a
``-buffer_name``, since this build crashes without one) let the repair insert its buffers with no rollback, and after
routing and extraction hold read +8.0 ps at FF (setup +18.2 ps, SS hold +11.2 ps). That trial was made on R7's
database only. The ECO holds every start net, so it does not change these pins, and no release has the fix.
Goals and checks
----------------

The frozen table of ``signoff/grouse_crr_eco.toml`` was tried on the database after the copy's placement, with
``signoff run --only frozen``: ports, pins, pin order, outline and clock tree passed with 0 changes, and placement
failed only on the 43 removed cells, which the table now excepts with their reason. The figures were 2,413 cells
added, 43 removed, 0 resized and 0 moved. Fill is not counted in placement, so the fill that the ECO removes and the
final stage puts back needs no exception.

``make eco-verify`` passed on the patched copy: the patched model's tests (40 passed), lock, design and bench (12 runs,
281.63 Gb/s in ``test=workload``), mutants at 27 of 30 and 18 of 20, and coverage at 100% of lines and branches. The
same check passed in a clean-clone CI run with an empty home folder (17.4 minutes).

What was not run
----------------

- The repair's route did not end clean in any attempt of this run, so there is no filled final database of the ECO.
  The own checks (scan shift through every chain, clock skew and port registers, clock-pin slew at TT and SS,
  floorplan and scan targets, Vt mix, the three rules, the four-state reset simulation), ``signoff run`` on
  ``signoff/grouse_crr_eco.toml`` apart from lock, design, bench, mutants and coverage, ``make eco-stage1`` after the
  ECO, and ``make handoff`` from the ECO's database were not run.
- The goals of the ECO configuration were not judged on a final database. The frozen check was tried on the copy's
  placed database only.
- Setup after the repair is read on estimated wires for the changed nets, not on extracted ones.
- No part of R8 ran from an empty build folder.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (release 1.1)
     - R8
   * - Cells at synthesis
     - 42,841
     - 44,369 (patched RTL)
   * - Cells copied, removed
     - 
     - 2,413 copied, 43 removed, 1 load-split buffer and 1 repair buffer added, 4 resized
   * - Setup WNS at SS, own extraction
     - +18.2 ps
     - -25.1 ps after the copy's route; +1.1 ps on estimated wires after the repair
   * - Hold WNS at FF, own extraction
     - +4.0 ps (``low_data[235]_reg/SI``)
     - +4.0 ps, the same pin
   * - Rule 1 after the copy's route
     - 0
     - 0
   * - Take flag slack at SS, lanes 0 to 3
     - +178.3, +238.4, +163.5, +295.8 ps
     - not measured (no final database)
