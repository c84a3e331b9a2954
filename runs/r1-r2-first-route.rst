R1 and R2: first routed passes
==============================

R1 took the P4 placement through scan stitching, the clock tree, global and detailed routing and fill, and was the
first database that ``signoff run`` read in full. R2 rebuilt the clock tree with its leaves balanced and repaired
timing at global route. Both start from the placement of commit f28115e, whose power grid keeps three stacks at each
strap crossing.

Global routing overflow
-----------------------

The first global route, with 26,847 power stacks and a layer adjustment of 0.5 on M2 to M7, had not cleared its
overflow after 28 of 50 extra iterations and was stopped. At the platform's adjustment of 0.25 and no extra
iterations the router reported:

.. code-block:: text

   M2    468682   158559   33.83%   2 / 0 /  284
   M4    509494    97477   19.13%   3 / 0 / 1236
   M6    350029    82405   23.54%   5 / 2 / 3580
   M7    361820    16614    4.59%   2 / 2 /   85
   Total                  21.54%  12 / 4 / 5185

Usage was low and the overflow local. Binned by 10 um, the horizontal overflow lay between and over the staging
macros in the southern half. Dropping the clock trunks' non-default rule, or routing clock nets on the signal layers,
left M6 at 3,202, and an adjustment of 0 on M6 and M7 still left 1,743. The macros block M1 to M4, so M6 is the only
horizontal layer over them, and the grid put a stack on every odd M6 track of each M5 and M8 crossing, with straps
every 1.536 um over the macros. With the reserved tracks out, a quarter of the M6 tracks was left for signals in each
M8 band.

The power grid now keeps three stacks at each crossing (7,023 in all), and global routing uses 0.15 on M2 to M5 and
0 on M6 and M7, whose reserved tracks are already out of the grid. The router cleared the overflow in about eight
extra iterations. The placement estimate of the static drop rose from 1.01% to 1.59% on VDD and 1.34% to 2.02% on
VSS. Sign-off later read 1.71% on R1's routed database.

R1
--

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Other
   * - Clock tree, placement estimate
     - +4.7
     - +9.0 / +4.3
     - 5,294 hold buffers, 4 root delay buffers, 252 trunk nets
   * - Global route
     - -1.7
     - +3.2 / -18.2
     - overflow 0
   * - Detailed route, extracted
     - +3.4
     - -12.6 / -19.4
     - 0 violations after 5 iterations, 27 minutes on 8 threads

The scripted ECO on the routed database failed twice. Its first version legalized after hold repair with every cell
free, which moved 900 cells and tore up 1,704 nets, and the router then stopped with ``DRT-0206`` on 15
``axi_rdata`` nets that it could not reconnect to their ports. With unchanged cells locked, 265 cells and 529 nets
changed, and the router stopped with ``DRT-1231`` on a flop's D pin that no repair had touched. The ECO now routes
every net again from the updated guides.

``signoff run`` then read R1's routed database without an ECO (``build/signoff/r1``). Every check passed or had only
its stale pending row to remove, except these:

.. code-block:: text

   structure   fail constant_output: tx_status[3]
   crossings   fail unlisted/func: 2503 crossings with no [[crossing]] entry
   electrical  fail slew/func/SS: 6 pins over; worst ...s4_total[19]_reg/SI 0.354 ns (at most 0.32)
               fail port_buffers: axi_arready, rx_data[178], rx_data[238], rx_data[239]
   slack       fail hold/func/FF: -0.019368 ns, header_data[40]_reg/QN to u_packetizer.u_header_ram.u_macro/wdata_in[40]
               fail hold/func/SS: -0.010833 ns, scan_in[3] to fifo_write_pointer[2]_reg/SI
   clocks      fail slew/func/TT: 66.187 ps (at most 60), ...g_side[0].info[0]_reg/CLK; 2 of 11312 pins over

Setup at SS was +3.4 ps, DRC had no marker outside the stock classes, LVS, routing, the grid and the macros passed,
and the static drop was 1.71% (11.96 mV) at 108.9 mW. The fixes that followed: the top status bit is listed as a
constant output, the two clocks are named as related (``host_clk`` is ``core_clk`` divided by two with aligned
edges), the stitch stage buffers every port but the clocks, and global routing repairs slew, setup and hold before
the detailed route.

The project's own checks on the same database:

- The scan shift simulation passed on all 16 chains of the routed netlist (113 s).
- The clock check failed at SS: ``core_clk`` skew 90.3 ps (limit 80), one port register 32.9 ps before the mean, and
  the host tree's mean 29.6 ps after the core tree's. FF passed (core skew 60.8 ps).
- The rule check counted 11,292 pieces of trunk wiring below M6 beyond the 0.5 um pin-access window (rule 1), and 0
  for rules 2 and 3. Global routing had put only two trunk guides below M6, so the detailed router leaves the trunk
  layers near the pins of the tree's buffers. This stays open.
- The floorplan check crashed on routed wires and was mended.

R2
--

R2 balanced the tree's leaves in ``flow/scripts/cts.tcl`` and repaired timing at global route. On the global routes
the clock check passed at SS and FF in both modes (core skew 60.8 ps at SS, port registers 17 ps from the mean, tree
gap 2.4 ps). After repair at global route, setup was -6.3 ps at SS and hold +0.6 ps at FF. The detailed route had 0
violations, and on the extracted wires setup was +5.1 ps at SS with hold -4.9 ps at SS and -4.7 ps at FF, for the ECO.

The balancing had shrunk early leaf buffers down to BUFx4. One leaf behind a clock gate spans 48 by 34 um with 7 flops,
and with a BUFx4 its flops saw 81.7 ps of clock slew at the typical corner on the extracted wires (98.5 ps at SS), and
10 pins were over the 60 ps limit, against 2 in R1. The balancing now upsizes any leaf whose flops see over 60 ps at SS
and never shrinks it again.

``signoff run`` on R2's routed database after the ECO (``build/signoff/r2``) passed placement, grid, LVS, routing,
macros, DRC, corners, constraints and exceptions, with setup +11.2 ps and 0 router violations. It failed on:

.. code-block:: text

   equiv, gatesim    yosys: final.v:157198: Cannot add cell `\clock_delay_0' because a signal with the same name
                     was already created
   parasitics        590 of 53393 loaded nets have no or partial parasitics: clock_delay_0, clock_delay_1, ...
   electrical        port_buffers: axi_arready, rx_valid
   slack             hold/func/SS: -0.004423 ns, scan_in[3] to fifo_write_pointer[2]_reg/SI
   clocks            slew/func/TT: 82.341 ps (at most 60); 10 of 11312 pins over

The balancing step named each delay buffer and its output net alike, which a netlist cannot hold; the nets are now
``clock_delayed_N``, and the final stage stops on any net that shares a cell's name. R2 was cloned before the ports
were buffered. The hold margins at global route and in the ECO rose to 10 and 8 ps.
