Grouse-CRR rule compliance and margins
======================================

``grouse_crr`` is built under three manufacturability rules on top of the ASAP7 kit: clock trunks on M6 and M7 only,
one site of padding beside every cell with five or more inputs, and every fourth M6 and M7 track left to the chip. This
note gives, for each rule, how the flow sets it up and how the rule check (``scripts/check_rules.py``) counts it, and
then the block's margins at sign-off. Every figure names the run that made it. The runs are listed in the table of
runs. Run R7 is ``make signoff`` from an empty build folder at commit 2cb7b74 on 8 threads, and its sign-off figures
are those of a second ``make signoff`` in the same clone at commit f384f89, which ran only the checks again. Run R6,
at commit 454ddfb, is the run of release 1.0.

Rule 1: clock trunks on M6 and M7
---------------------------------

A trunk is every clock net from a clock port to the last buffer level before the leaf clusters. Nets that feed a clock
gate, or an SRAM clock buffer, count as trunk. The check traces both clock ports through buffers, inverters and clock
gates, and stops at a flop's or macro's clock pin, so a net that clocks only flops is a leaf.

Set-up in the flow:

- Clock pins on M7 at the north edge, so the chip's trunk reaches the block without leaving M6 and M7.
- The tree is built without dummy loads, which would make a leaf net read as trunk.
- Global routing gives the trunk nets the layers M6 and M7, and the tree's non-default rule double spacing there.
- Detailed routing routes the trunks first, alone, in groups. No group holds two nets whose pin windows touch, so
  the number of groups follows the layout (eight or nine on this block). Each group is routed under a keep-out on M2
  to M5, over a 2 um band around its global-route guides, that opens only a 0.45 um window around each pin of its own
  nets and the wires of the groups before it. The earlier groups keep their wires and lose their guides, so that the
  router does not route them again. The other nets are routed around the trunks afterwards, and the ECO reroutes
  only the nets of the cells it adds, moves or resizes.
- The ECO stage counts rule 1 on its result. Any trunk net that still has a piece is rerouted alone, under a keep-out
  that opens its own windows and every other wire grown by 0.08 um, and the result is kept only if it has fewer
  pieces and no router violation.

How it is counted:

Rule 1 is judged on the routed database alone. On a database with no signal routing, such as the power grid's, the
check reports it as not applicable, since a count there shows nothing.

Every trunk wire, via landing and patch below M6 counts unless it lies within the pin-access window of a pin of its own
net. The window is the pin's box grown by 0.5 um. A wire counts by its length outside the windows, and a via landing by
whether its centre lies inside one.

Pin access
~~~~~~~~~~

The window must hold the via stack from an M1 pin up to the first M6 track that a trunk may use. The stack steps to
the routing grid on each layer: at most half a pitch on M2 and M3 (0.018 um each), and on M4 and M5 (0.024 um each).
On M6 a quarter of the tracks are reserved, and a trunk with double spacing needs a free track beside its own, so the
nearest usable track can be two pitches away (0.128 um). With the via enclosures (up to 0.05 um), one stack reaches
about 0.26 um from the pin. Where a neighbouring pin's stack takes the same tracks, the stack steps one more track
aside on each layer, which doubles the reach to about 0.5 um. The flow's windows are 0.45 um, so that a shape in one, which keeps
at least the kit's spacing from the keep-out's edge, also lies inside the check's window.

On the power-grid database rule 1 is not applicable. On R7's routed, repaired and final databases the count is 0
on all 838 trunk nets, against 13 pieces (4.5 um) in R6 and 11,382 (6,121.9 um) in R3. R6's pieces ran through the
windows of other nets of the same group, most often the windows of a buffer's input and output nets, which overlap
on the buffer. R7's eight groups hold no two nets whose windows touch. Rule 1 is met.

Rule 2: padding
---------------

Cells with five or more input pins get one placement site of padding on each side. The rule set-up lists them from
the Liberty files, and the padding holds in every placement and legalization step. The check finds every cell with
five or more inputs and counts any other cell, filler excepted, that overlaps its padded box.

R7 has 970 padded cells and 1,940 padding sites. The count is 0 on the power-grid database and on the routed
database.

Rule 3: reserved tracks
-----------------------

Tracks on M6 and M7 are counted from the die origin at 0.016 + 0.064k um, and track ``k`` is reserved when
``k mod 4 = 0``. The flow takes those tracks out of the routing grid, places the power grid's via stacks beside them,
and gives the clock trunks minimum width. The check counts every block shape on M6 and M7, power and pins included,
that comes closer to a minimum-width wire on a reserved track than the kit's spacing for the shape's width (0.032 um
for a minimum-width shape, 0.072 um for a wider one).

R7's M6 grid has 1,696 tracks and its M7 grid 2,121, none of them reserved. Of 56,254 shapes on M6 and M7 on the
routed database, none is too close to a reserved track, so the count is 0, and it is 0 on the power-grid database. The
least margin is 0 um on both layers: minimum-width signal wires on the tracks next to a reserved one stand exactly
the kit's 0.032 um from it. The hand-off's LEF abstract also counts 0 (15,059 shapes on M6 and M7), and a copy of it
with M6 covered whole fails.

Margins at sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - Margin
     - Limit
     - R7
   * - Setup slack, func, at SS, TT and FF
     - not negative
     - +18.2, +257.6 and +315.1 ps
   * - Setup slack, shift, at SS, TT and FF
     - not negative
     - +8,475, +8,659 and +8,752 ps (10 ns shift clock)
   * - Hold slack, func and shift, at SS, TT and FF
     - not negative
     - +10.3, +12.1 and +3.7 ps
   * - Skew, ``core_clk``, at SS and FF
     - 80 ps
     - 74.4 and 56.1 ps
   * - Skew, ``host_clk``, at SS and FF
     - 80 ps
     - 14.5 and 12.8 ps
   * - Port registers from their domain's mean
     - 30 ps
     - 23.6 ps (``core_clk``), 6.5 ps (``host_clk``)
   * - Host tree against the core tree, at SS and FF
     - 30 ps
     - 9.4 and 8.6 ps
   * - Clock-pin slew at TT
     - 60 ps
     - 56.4 ps, none over
   * - Clock-pin slew at SS
     - none
     - 66.4 ps, 33 pins over 60 ps
   * - Static IR drop, VDD and VSS
     - 2.5%
     - 1.71% (12 mV) on VSS, an estimate
   * - SLVT share
     - 32%
     - 2.9% of 52,343 cells
   * - Utilization with taps and macros, routed
     - none
     - 61.1%
   * - Die area against its goal
     - 26,200 um\ :sup:`2`
     - 26,195.5 um\ :sup:`2` (181.008 x 144.720 um)
   * - M6 and M7 use after the reserved tracks, global route
     - none
     - 16.98% and 2.95% of the routing capacity left, 45,778 and 4,269 um of wire

The setup slack at SS and hold at FF are those of every path, SRAM paths included. The skew, port-register and
host-tree figures are from the project's clock check on the extracted wires, the SS slew from ``make clock-slew``,
and the rest from ``signoff run``.

Figures on paths through an SRAM rest on the kit's typical-only fakeram views under a derate, and power and IR drop
rest on the specification's figure for the macros' power, so those are estimates.
