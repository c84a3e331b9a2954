R4: reading rule 1 on run R3, and the first trials of its fixes
===============================================================

What was read and run
---------------------

- Run R3's final database (flow of commit 222f994), read with ``scripts/classify_trunk.py``, which takes the pieces
  that the rule check (``scripts/check_rules.py``, rule 1) counts and sorts them by layer, tree level, nearest pin,
  distance from that pin and the global-route guide that holds them.
- Trial T1: R3's globally routed database, with the trunk nets detail-routed alone (every other net set aside), to see
  whether competition with signal nets drives the trunks below M6. 4 threads, 15 minutes.
- Trial D1 and D2: the flow of commit a50bdba (D1) and of that commit with the leaf size fixed at 20 (D2), run from an
  empty build folder through global routing in a separate checkout, 8 threads.
- Trial T2: D1's globally routed database through the first detailed route of the new two-pass stage (trunks alone
  under the keep-out), 7 threads.

No run in this record reached detailed routing of the whole design, and none was signed off. The figures below are
from the stage reports and the own checks named with them.

Rule 1 on run R3: the 11,382 pieces
-----------------------------------

All pieces (1,855 nets that the check calls trunk, 6,121.9 um beyond the 0.5 um pin-access window; GCell 0.570 um):

.. list-table::
   :header-rows: 1

   * - Class
     - Pieces
     - Share
     - Wire beyond the window (um)
   * - Leaf nets whose only onward cell drives nothing
     - 10,814
     - 95.0%
     - 6,030.0
   * - Upper tree levels (nets into further trunk buffers)
     - 332
     - 2.9%
     - 56.7
   * - Nets into leaf buffers
     - 199
     - 1.7%
     - 32.0
   * - Nets into clock gates
     - 37
     - 0.3%
     - 3.1
   * - Root (port nets)
     - 0
     - 0%
     - 0

By layer: M2 6,183 (2,480.3 um), M3 3,865 (2,463.4 um), M4 859 (1,042.5 um), M5 475 (135.7 um). By kind: 7,479 wires,
3,454 via landings, 449 patches. By nearest pin: 10,495 next to a buffer's input, 875 next to a driver's output, 12
next to a clock gate's input, none next to a port. By distance from the nearest pin: 6,198 reach less than 0.5 um past
the window, 3,343 lie 0.5 to 1 um from the pin, 1,214 1 to 2 um, 453 2 to 5 um and 174 5 um or more. By guide: 6,245
inside a guide of more than one GCell that holds the pin, 3,335 inside a guide away from the pin, 1,691 outside every
guide on their layer, 111 inside the pin's own GCell guide.

Cause 1, 95% of the pieces: dummy loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder hung 999 dummy loads (``clkload*``, INVx1 with nothing on the output) on leaf nets to even their
load. The check follows the clock through every cell with an input that is not a clock pin, so a leaf net that clocks
only flops and a dummy load reads as a net with a buffer level below it, that is as trunk. Global routing saw the same
nets as leaf nets and routed them on M2 to M5, as it should a leaf: one such net, behind lane 2's first clock gate, has
21 um of M3 between its flops. The check's reading follows the specification's wording; the cells are the flow's
error, since they carry no clock anywhere. The tree is now built without them (``-dont_use_dummy_load``), and the
leaf balancing, which already delays early leaves by measurement, evens the leaves instead.

Cause 2, the real trunk nets: dips under the power stacks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 568 pieces on the real trunk nets (91.8 um) are of another kind. Of the upper-level pieces, 255 of 332 lie outside
every guide on their layer, and 165 are on M5; of those into leaf buffers, 178 of 199 are outside every guide and 129
on M5. Half sit within 1 um of a pin, the rest up to 17 um from any pin, in the middle of an M6 run.

Trial T1 routed the trunk nets alone on R3's guides and still left 428 pieces (61.7 um), 79% outside every guide on
their layer and half on M5. Competition with signal nets is therefore not the cause. The worst pieces of T1 show it:
on ``clknet_1_1_0_core_clk_regs`` at (37.3, 70.2) um, an M6 trunk on track y = 70.224 um meets the M6 landing of a
VDD via stack (the minimum-width shape that the grid puts on odd M6 tracks at each M5-M8 strap crossing). The router
drops through V5 to M5 and M4, passes under the landing (0.3 um of M4) and climbs back. The picture shows it: the M5
strap upright, the trunk on M6 broken at the stack, the green M4 bridge under it.

.. image:: r4-trunk-dip.png
   :width: 300

The detailed router takes no layer range for a single net (``set_routing_layers`` sets the router's range for every
net, and with M6 as its floor it cannot reach the M1 pins: DRT-0255 on every trunk pin), and routing off the guides
costs it less than a detour on M6 and M7, where the trunks' double spacing and the reserved tracks leave few tracks.

The fixes in the flow (commit a50bdba and after)
------------------------------------------------

- No dummy loads in the tree (cause 1).
- Detailed routing in two passes (cause 2). The trunk nets, as the rule check lists them, are routed first and alone,
  under a keep-out on M2 to M5 over the whole die that leaves a 0.45 um window around each trunk pin
  (``flow/scripts/trunk_windows.py``). The keep-out is then removed, the other nets get their guides back, and the
  second route routes them around the trunk wires. The ECO stage reroutes only the nets that it touched, so that it
  keeps the trunk routing.
- Clock pins on M7 (the review finding), so that the root nets need no layer below M6 at the edge.

Clock tree trials D1 and D2
---------------------------

The same commit also bounds each leaf to 20 um across (the specification, Leaf span) and reads leaf slew with M3 wire.

.. list-table::
   :header-rows: 1

   * - Figure (clock tree stage, placement estimates, SS)
     - R3
     - D1: diameter 20 alone
     - D2: diameter 20, size 20
   * - Leaf balancing rounds
     - 10 (cap, still changing)
     - 29, converged
     - 16, converged
   * - Worst leaf early / late of its clock's mean (ps)
     - about 32 (one figure)
     - 34.6 / 56.4
     - 30.7 / 30.8
   * - Setup / hold WNS after the stage (ps)
     - not recorded here
     - +42.5 / +3.8
     - +16.8 / +4.8
   * - Trunk nets
     - 899
     - 797
     - 854

D1 failed the clock check at global routing (``scripts/check_clocks.sh``): ``core_clk`` skew 100.6 ps at SS against
80 (R3 at the same stage: 69.1), port registers 47.8 ps from the mean against 30. Given a diameter alone, the builder
took a cluster size of 30 and made 304 leaves where R3 had 722; its 30-flop leaves in the packetizer came 48 ps late.
D2 sets the size to 20, which the builder's own search had chosen for most trees in R3.

D2 through global routing (``scripts/check_clocks.sh`` on its globally routed database, global-route parasitics):
``core_clk`` skew 57.7 ps at SS and 45.5 at FF (R3 at the same stage: 69.1 at SS), port registers 21.9 ps from the
mean at SS (R3: 20.6), ``host_clk`` skew 16.8 ps, host against core insertion 1.3 ps. Global routing: overflow 0,
854 trunk nets, 0 trunk guides below M6 beyond one GCell, setup +38.6 ps at SS, hold +4.5 ps at SS and +2.4 at FF.

Trial T2: the trunks alone under the keep-out
---------------------------------------------

D1's globally routed database (797 trunk nets, 2,304 trunk pins) through the first pass of the new detailed-route
stage: 7,343 keep-out rectangles on each of M2 to M5, 14 minutes on 7 threads, 117 router violations after the first
iteration and 0 at the end.

.. list-table::
   :header-rows: 1

   * - Trunks routed alone
     - Pieces below M6 beyond the window
     - Wire beyond the window (um)
     - On M5
     - Outside every guide on their layer
   * - T1: R3's trunks, no keep-out
     - 428
     - 61.7
     - 216
     - 338
   * - T2: D1's trunks, under the keep-out
     - 165
     - 12.2
     - 88
     - 121

The keep-out leaves 165 pieces (121 on upper tree levels, 24 on nets into leaf buffers, 20 into clock gates; 125
within 1 um of a pin). The worst lie 10 to 14 um from any pin of their own net, on ``delaynet_18_core_clk``, the
chain of delay buffers that the builder put at the root. A window is opened for every trunk pin whatever its net,
because the router takes one keep-out for all nets, so where trunk buffers stand close together, as in that chain,
one net's window lets another net's wire down to M5. The next step is to keep the windows of each tree level apart,
by routing the levels in turn, or to spread the root's delay chain; neither is tried yet.

What was not run
----------------

- No whole run with these fixes: the second detailed-route pass, the ECO's partial reroute, the final stage and
  sign-off are written but have not run on the design. Whether the second pass keeps the trunk wires is not known.
- The clock-pin slew at TT with the 20 um leaves, and the clock check on a routed database with D2's tree.
