R3: first whole sign-off run
============================

R3 is ``make signoff`` on the main checkout at commit 222f994, on 8 threads: the flow from the P4 placement through
scan stitching with buffered ports, the balanced clock tree with its slew bound, repair at global route, detailed
routing, the routed ECO, fill and GDS, then every own check and ``signoff run signoff/grouse_crr.toml --record``. It
took 92 minutes from the stitched database to the end of the sign-off run. Its figures are in ``runs/signoff.csv``.

Sign-off verdict
----------------

Every check of ``signoff run`` passed but one:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 665 s
           fail slew/func/TT: 71.385 ps (at most 60), u_array.g_full.g_lane[0].g_lead.u_lane.g_side[0].info[0]_reg/CLK; 3 of 11312 pins over
           fail slew/shift/TT: 71.385 ps (at most 60), ...; 3 of 11312 pins over
   SIGNOFF FAIL grouse_crr (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three pins lie on one leaf behind lane 0's first clock gate, whose 7 flops span 48 by 34 um. R1 drove it with a
BUFx16f (66.2 ps, 2 pins over), R2 with a BUFx4 after balancing (82.3 ps, 10 pins), and R3 with a BUFx24 after the
slew bound (71.4 ps, 3 pins). The wire, not the driver, sets this slew, so the next tree must split that leaf or hang
its far flops on a nearer leaf of the same gate. The row stands in ``signoff/pending``, and with it a second run of
``signoff run`` on the same database gives ``SIGNOFF OPEN``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
   * - Setup slack, worst of func and shift at SS, TT, FF
     - +16.5 ps (func, SS)
   * - Hold slack, worst of every mode and corner
     - +6.3 ps (func, FF)
   * - Clock skew, sign-off's measure
     - 50.9 ps
   * - Port registers from the mean, sign-off's measure
     - 26.4 ps
   * - Clock slew at TT
     - 71.4 ps (limit 60)
   * - Placed cells, utilization
     - 54,820, 62.3%
   * - Wire length, vias
     - 354,980 um, 535,394
   * - Power, static IR drop
     - 108.4 mW, 1.71% (11.96 mV)
   * - DRC markers outside the stock classes, router violations
     - 0, 0

Worst paths
-----------

The first path of each report in ``build/signoff/full/timing``. Shift mode times the capture paths at 10 ns.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup: start, end, slack (ns)
     - Hold: start, end, slack (ns)
   * - func, SS
     - ``phase_a_reg`` to ``u_staging.u_bank0_high.u_macro``, 0.0165
     - ``u_packetizer.line_tag[49]_reg`` to ``...u_int64_alu.g_delay[3].value[28]_reg``, 0.0172
   * - func, TT
     - ``phase_a_reg`` to ``u_staging.u_bank0_high.u_macro``, 0.2488
     - ``queue_write_pointer[2]_reg`` to ``push_address[3]_reg``, 0.0130
   * - func, FF
     - ``u_packetizer.high_now_reg`` to ``scan_out[7]``, 0.3169
     - ``u_match.armed[57]_reg`` to ``u_match.armed[56]_reg``, 0.0063
   * - shift, SS
     - ``phase_a_reg`` to ``u_staging.u_bank0_high.u_macro``, 9.1075
     - ``u_packetizer.line_tag[49]_reg`` to ``...u_int64_alu.g_delay[3].value[28]_reg``, 0.0172
   * - shift, TT
     - ``phase_a_reg`` to ``u_staging.u_bank0_high.u_macro``, 9.3398
     - ``queue_write_pointer[2]_reg`` to ``push_address[3]_reg``, 0.0130
   * - shift, FF
     - ``u_packetizer.high_now_reg`` to ``scan_out[7]``, 9.4079
     - ``u_match.armed[57]_reg`` to ``u_match.armed[56]_reg``, 0.0063

The worst setup path of func at SS ends on the staging bank's write port, whose timing rests on the typical-only
fakeram view under a 10% derate, so that slack is an estimate.

Flow stages
-----------

.. code-block:: text

   cts: 1883 leaf buffers resized, 647 delay buffers at early leaves
   cts: 5 delay buffers at the clock roots
   cts: SS WNS 4.0 ps, TNS 0.0 ps, hold WNS 9.5 ps
   cts: FF WNS 320.9 ps, TNS 0.0 ps, hold WNS 4.0 ps
   grt: before repair, SS WNS -5.3 ps, hold WNS -7.1 ps at SS and -25.9 ps at FF
   grt: total overflow 0 after repair
   grt: 899 trunk nets, 2 guides below M6 beyond pin access
   grt: SS WNS 4.5 ps, TNS 0.0 ps, hold WNS 2.1 ps
   grt: FF WNS 305.7 ps, TNS 0.0 ps, hold WNS 1.0 ps
   drt: 0 violations left by the router, 0 unrouted nets
   eco: routed, setup WNS 15.3 ps at SS and 311.2 ps at FF, hold WNS -8.3 ps at SS and -0.9 ps at FF
   eco: 125 cells added, moved or resized
   eco: 0 violations left by the router

The ECO's worst hold endpoint before repair was ``fifo_write_pointer[2]_reg/SI``, on the chain from ``scan_in[3]``.

Congestion after global routing, per layer (``runs/congestion.png`` is the router's heat map; the macros, which
block M1 to M4, show full):

.. code-block:: text

   M2 32.70%   M3 30.37%   M4 12.70%   M5 6.44%   M6 17.85%   M7 3.33%   total 17.71%, overflow 0

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R3
   * - Scan shift simulation, final netlist
     - all 16 chains pass, 116 s
   * - Clock check, extracted wires, SS and FF, func and shift
     - passes: ``core_clk`` skew 61.0 ps at SS and 48.6 at FF, ``host_clk`` 24.0 and 18.4; port registers at most
       23.2 ps from their mean; host tree 9.0 ps after the core tree at SS and 7.0 at FF
   * - Rule check on the routed database
     - fails rule 1: 11,382 pieces of trunk wiring below M6 beyond the pin-access window, 6,121.9 um in all; rules 2
       and 3 count 0; on the power-grid database all three count 0
   * - Floorplan and scan targets on the routed database
     - passes, 16 chains of 660 to 723 flops
   * - Vt mix
     - SLVT 3.6% of 54,820 cells
   * - Four-state reset simulation
     - passes
   * - Clock check self-test
     - failed in R3, because its late-leaf copy of the routed database had no parasitics to read; it now reads the
       final SPEF and passes (4 of 4)

Rule 1 stays open. Global routing keeps the trunks' guides on M6 and M7, but the detailed router uses M2 to M5 next to
the pins of the tree's buffers, beyond the 0.5 um window that the check allows for pin access.
