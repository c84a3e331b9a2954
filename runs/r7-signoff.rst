R7: leaves kept off the SRAMs, trunks in window-colored groups, the third whole sign-off run
==============================================================================================

R7 is ``make signoff`` from an empty build folder on 8 threads, in a fresh clone of the repository at commit 2cb7b74,
with the locked limits beside it. It took 151 minutes, and every stage and own check passed. Sign-off gave
``SIGNOFF FAIL`` on one item only: ``signoff/pending`` still held the clock-slew row, and nothing failed under it
("remove the row"). The rows were removed (commit f384f89) and ``make signoff`` was run again in the same clone. Every
flow stage was up to date by content, so only the own checks and ``signoff run`` ran again (18 minutes), and gave
``SIGNOFF PASS``, recorded in ``runs/signoff.csv``. ``make handoff`` and ``signoff run --release`` were then run on
the same database. No ``make signoff`` from an empty folder has yet been run at a commit with the empty pending
list. Release 1.1 is commit b68ee9c, which records this run.

Clock-pin slew
--------------

Cause. ``make leaf-slew`` tabulates every leaf's slew at SS, the tree stage's estimate (placement wires on M3) against
the routed wires with the sign-off extraction. On R6's database the estimate was within 5.3 ps of the routed figure on
823 of 825 leaves (median difference 0.0 ps). The two others had their buffer across a context SRAM from their flops.
The SRAMs block M1 to M4, and these two were routed around the macro on M2 to M4 where the estimate drew the wire
straight across it. 37 more leaves crossed an SRAM, but went over it on M5 and M6, and read at or below their
estimate. Neither the leaf's input slew (12.7 ps, the same estimated and routed), the vias nor the delay buffers
explain the gap. The worst twenty leaves of R6, by routed less estimated slew:

.. code-block:: text

   leaf net                                                   driver  flops     span um wire um vias est ps routed   diff
   clknet_4_7_0_u_match.u_write_gate.gated_clk                BUFx4      11  22.6x11.6     64.3   48   50.9   83.9  +33.0
   clknet_4_4_0_u_match.held_clk                              BUFx4       5  15.9x11.1     54.6   26   31.4   54.6  +23.2
   clknet_leaf_15_u_ingress.delay_clk                         BUFx12     20   6.2x4.3      21.6   70   24.4   29.7   +5.3
   clknet_leaf_1_u_array.g_ful...e.g_gate[1].u_gate.gated_clk BUFx4      20   6.6x13.8     36.1   69   53.4   58.6   +5.2
   clknet_leaf_17_u_fetch_host.g_entry[1].entry_clk           BUFx12     20  23.2x6.5      47.9   93   28.8   33.9   +5.1
   clknet_4_4__leaf_u_array.g_...e.g_gate[0].u_gate.gated_clk BUFx4       4   7.8x45.1     52.9   16   52.1   57.0   +4.9
   clknet_leaf_22_u_fetch_host.rdata_clk                      BUFx8      20  31.8x2.7      42.7   98   35.2   40.0   +4.8
   clknet_leaf_12_core_clk_regs                               BUFx12     20  10.6x4.9      28.2   81   24.0   28.7   +4.7
   clknet_leaf_7_u_array.g_ful...e.g_gate[2].u_gate.gated_clk BUFx4      20   8.1x14.8     33.7   80   52.5   56.9   +4.4
   clknet_leaf_12_u_fetch_host.g_entry[1].entry_clk           BUFx12     20  24.4x3.5      44.0   88   27.5   31.2   +3.7
   clknet_3_3__leaf_u_match.read_clk                          BUFx4       7  14.1x6.2      21.7   35   30.7   34.2   +3.5
   clknet_leaf_0_u_array.g_ful...e.g_gate[1].u_gate.gated_clk BUFx4      20   8.1x6.8      28.9   81   48.9   52.4   +3.5
   clknet_4_12__leaf_u_match.issue_clk                        BUFx4       7   8.8x22.1     33.9   30   39.9   43.0   +3.1
   clknet_leaf_6_u_staging.high_clk                           BUFx4      20   7.2x8.6      27.1   73   48.5   51.5   +3.0
   clknet_leaf_22_core_clk_regs                               BUFx5      20   8.6x6.8      28.8   75   40.1   43.1   +3.0
   clknet_4_5__leaf_u_array.g_...e.g_gate[0].u_gate.gated_clk BUFx4      10   7.3x4.9      17.9   38   31.8   34.7   +2.9
   clknet_4_0_0_u_array.g_full...e.g_gate[0].u_gate.gated_clk BUFx4      16   6.0x3.5      15.9   50   39.0   41.8   +2.8
   clknet_leaf_12_u_fetch_host.rdata_clk                      BUFx5      20  20.9x4.3      32.6   78   42.0   44.7   +2.7
   clknet_4_5_0_u_match.u_write_gate.gated_clk                BUFx4       9  21.8x4.0      29.4   37   40.5   43.2   +2.7
   clknet_3_7__leaf_u_match.read_clk                          BUFx4      14   9.0x4.9      24.5   48   39.3   42.0   +2.7

With the routed wire fixed, the driver size barely matters: on R6's worst leaf, BUFx4 to BUFx16f took the routed slew
at TT from 71.6 to 57.0 ps.

Fix. The tree stage now keeps every leaf on one side of each SRAM. A flop across an SRAM from its leaf buffer moves to
the nearest leaf of its clock on its own side, and a leaf buffer whose flops all lie across moves to them, so that the
trunk above, on M6 and M7, makes the crossing. The leaf-span and leaf-size bounds and the balancing's 60 ps bound at
SS stay as they were. The specification's Leaf span section gives the derivation. The ECO stage then reads every clock
pin at TT and SS with the routed wires, in sessions of its own before and after its repairs, and upsizes the driver
of any leaf with a pin over 55 ps at TT, read in the ECO session on the routed wires. On R6's routed database that repair took the worst leaf to BUFx24 and still read 55.4 ps at TT, and
printed its warning, which is why it is only the safety net.

In R7, the tree stage moved 30 leaf buffers and 30 flops, and left no flop across an SRAM from its leaf buffer. Before
the ECO the worst clock pin read 58.5 ps at TT (2 pins over 55 ps, both under the 60 ps limit). The ECO upsized that
leaf's driver from BUFx8 to BUFx12, which it read as 54.4 ps, and after the ECO route the fresh extraction read
56.4 ps on the same 2 pins. Sign-off reads 56.4 ps at TT, 0 of 11,312 pins over 60 ps, and ``make clock-slew`` reads
66.4 ps at SS with 33 pins over 60 ps (R6: 83.9 ps and 46). The 55 ps aim is missed by 1.4 ps on those 2 pins, a
26 by 54 um leaf of 13 flops behind a lane's clock gate whose routed slew is 10.7 ps over the tree stage's estimate
(the largest gap in R7, against 33.0 ps in R6). R7's worst leaves by the same measure:

.. code-block:: text

   leaf net                                                   driver  flops     span um wire um vias est ps routed   diff
   clknet_4_10__leaf_u_array.g...e.g_gate[0].u_gate.gated_clk BUFx12     13  26.0x53.7     96.3   66   51.7   62.4  +10.7
   clknet_leaf_17_u_fetch_host.g_entry[1].entry_clk           BUFx12     20  23.2x6.5      48.4   94   28.8   35.2   +6.4
   clknet_4_5__leaf_u_array.g_...e.g_gate[0].u_gate.gated_clk BUFx4       5   7.9x55.4     67.1   39   60.6   66.4   +5.8
   clknet_leaf_1_u_array.g_ful...e.g_gate[1].u_gate.gated_clk BUFx4      20   6.6x13.8     36.5   69   53.4   58.9   +5.5
   clknet_4_4__leaf_u_array.g_...e.g_gate[0].u_gate.gated_clk BUFx4       4   7.8x45.1     52.9   20   52.1   57.5   +5.4
   clknet_leaf_12_core_clk_regs                               BUFx12     20  10.6x4.9      27.9   78   24.0   29.0   +5.0
   clknet_leaf_24_u_fetch_host.g_entry[3].entry_clk           BUFx12     20  35.3x4.0      53.3   98   31.0   35.1   +4.1
   clknet_leaf_31_core_clk_regs                               BUFx12     20  24.2x3.5      37.8   96   26.7   30.8   +4.1
   clknet_3_3__leaf_u_match.read_clk                          BUFx4       7  14.1x6.2      22.3   41   30.7   34.6   +3.9
   clknet_leaf_19_u_fetch_host.g_entry[3].entry_clk           BUFx12     20  27.7x8.1      51.0   86   30.2   34.1   +3.9
   clknet_leaf_7_u_array.g_ful...e.g_gate[1].u_gate.gated_clk BUFx4      20   6.4x6.2      24.2   76   47.4   51.3   +3.9
   clknet_leaf_32_core_clk_regs                               BUFx12     22  22.1x19.7     63.7  100   34.9   38.8   +3.9
   clknet_leaf_22_u_fetch_host.g_entry[2].entry_clk           BUFx12     20  20.0x5.1      43.7   75   27.8   31.7   +3.9
   clknet_leaf_18_u_fetch_host.g_entry[0].entry_clk           BUFx12     20  19.2x5.4      43.8   92   27.3   31.1   +3.8
   clknet_leaf_15_u_ingress.delay_clk                         BUFx12     20   6.2x4.3      21.4   66   24.4   28.2   +3.8
   clknet_leaf_12_u_fetch_host.rdata_clk                      BUFx5      20  20.9x4.3      33.1   75   42.0   45.6   +3.6
   clknet_leaf_14_core_clk_regs                               BUFx12     20   7.0x5.4      26.3   78   23.8   27.4   +3.6
   clknet_4_9_0_u_array.g_full...e.g_gate[3].u_gate.gated_clk BUFx4      15   4.6x9.7      23.0   64   42.8   46.3   +3.5
   clknet_leaf_20_u_fetch_host.g_entry[1].entry_clk           BUFx12     20  19.7x4.9      46.5   81   28.1   31.6   +3.5
   clknet_4_8_0_u_array.g_full...e.g_gate[3].u_gate.gated_clk BUFx4      17   5.0x8.4      21.3   60   44.3   47.7   +3.4

Rule 1
------

Cause. In R6, trunk_windows had left 310 of 5,444 route-window conflicts inside a group. Reading the three M2 pieces
against their group's keep-out showed no gap in the fence: each ran through the window of another net of the same
group. A buffer's input and output pins sit on one cell, so the windows of the net into a buffer and the net out of
it always overlap, and R6's grouping by route conflicts put such pairs together. The router then joined the two pins
of the input net directly on M2, across the output net's window. The ten dips were the same fault at a distance.

Fix. The plan now puts no two nets whose windows touch (within 0.08 um) in one group, and makes as many groups as that
needs. Each group is fenced over a 2 um band around its guides. The earlier groups keep their wires but lose their
guides, so that the router does not route them again in each session. Pin access is found afresh in each session,
since a first trial with the earlier groups set aside crashed in the router's write-back of access points, and the
router drops the regular wires of a set-aside net.

Judged on the trunks alone, from a tree built by the new clock tree stage on R6's placement through global routing
and the trunk groups (``FLOW_TRUNKS_ONLY``): 8 groups of 268 to 16 nets, 1,847 pairs of touching windows all split,
24 of 5,322 route-window conflicts left inside a group, no router violation in any group, and rule 1 at 0 pieces on
838 trunk nets, against 13 pieces on the trunks alone in R6 (the same 13 as on its final database).

The ECO stage then counts rule 1 again, and reroutes any trunk net with a piece alone, under a keep-out that leaves
every other wire open by 0.08 um. Its result is kept only with fewer pieces and no router violation. Tried on R6's
routed database with three of its eight nets, the reroute left 67 end-of-line keep-out markers on M2 against the
fence's edges after six iterations, so the result would have been dropped. In R7 nothing was left to reroute: rule 1 counts 0 on the
routed, the repaired and the final database, so this step has not yet run on the full design.

Timing model
------------

``make handoff-derate-one`` writes and checks the models with the constraints' derates removed in both the model and
flat timing. The input differences fell to 0.5 ps or less, so the derate is the whole cause at the inputs:
``write_timing_model`` sets the derates aside, and a chip's derate never reaches a check arc. Each corner's model now
takes its setup and hold arcs from a second model written from delays derated beforehand. The outputs' hold difference
(up to 19.2 ps at SS) stays, because the model has one late clock-to-output arc. The integration notes give the chip
that margin per output group.

Other changes
-------------

- The flow's extraction gives the cut layers the platform's via resistance, which the technology LEF lacks. With it,
  the ECO read R6's worst leaf at 70.9 ps at TT, against sign-off's 71.6 ps.
- On the power-grid database rule 1 is now reported as not applicable.

Hold under the ECO's margin
---------------------------

The ECO's hold repair works to an 8 ps margin and again stopped with RSZ-0064. ``hold_under_margin.rpt`` lists the
endpoints left under it: in R7 the SI pins of four scan flops (``low_data[235]_reg``, ``u_match.decide_credit_reg``,
``u_ingress.delay_data[225]_reg`` and ``value[32]_reg`` of lane 1's INT64 delay line), each fed straight from the
previous flop's QN. None is a port or a macro pin. Setup did not bar the repair: the QN nets' other loads have 438 to
634 ps of setup slack. The ECO session reads these paths from the routed extraction with the new buffers' nets
unextracted, and read them at -10.4 to -0.2 ps at FF, while the final extraction reads the same SI pins at +3.7 to
+6.8 ps. Why the repair stopped on them was not found. Sign-off's worst hold is +3.7 ps (func and shift, FF, at
``low_data[235]_reg``), so hold is met but under the repair's own margin.

Sign-off verdict
----------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 180 s
   PASS  clocks       16 of 16 items passed, 728 s
           slew/func/TT: 56.367 ps (at most 60), u_array.g_full.g_lane[0].g_lead.u_lane.host[9]_reg/CLK; 0 of 11312 pins over
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS grouse_crr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   
   rule 1: 54034 routed signal nets, 838 trunk nets judged, 0.000 um of trunk wire below M6 beyond pin access
   rule 1: count 0 PASS
   rule 2: 970 placed padded cells, 1940 padding sites checked
   rule 2: count 0 PASS
   rule 3: 56254 shapes on M6 and M7 checked
   rule 3: count 0 PASS
   check_rules: PASS
   
   report_clock_slew: TT, 11377 clock pins, worst 56.4 ps at u_array.g_full.g_lane\[0\].g_lead.u_lane.host\[9\]_reg/CLK, 2 over 55 ps, 0 over 60 ps
   report_clock_slew: SS, 11377 clock pins, worst 66.4 ps at u_array.g_full.g_lane\[2\].g_other.u_lane.peer\[30\]_reg/CLK, 521 over 55 ps, 33 over 60 ps

The worst path of each mode, corner and check (``timing/MODE/CORNER/CHECK.rpt`` of the sign-off run), slack in ps:

.. code-block:: text

   func  SS setup     +18.2  u_array.g_full.g_lane[0].g_lead.u_lane.peer[32]_reg -> u_array.g_full.g_lane[0].g_lead.u_lane.u_fp64_add.s1_big_significand[10]_reg
   func  SS hold      +10.3  scan_in[3] -> u_fetch_host.outstanding[5]_reg
   func  TT setup    +257.6  core_rst_n -> tx_status[1]_reg
   func  TT hold      +12.1  u_packetizer.line_tag[18]_reg -> u_array.g_full.g_lane[0].g_lead.u_lane.g_dtype[4].dtype_reg
   func  FF setup    +315.1  core_rst_n -> tx_status[1]_reg
   func  FF hold       +3.7  u_array.g_full.g_lane[0].g_lead.u_lane.u_fp64_add.s3_total[31]_reg -> low_data[235]_reg
   shift SS setup   +8475.0  axi_arready -> host_open_reg
   shift SS hold      +10.3  scan_in[3] -> u_fetch_host.outstanding[5]_reg
   shift TT setup   +8658.7  axi_arready -> host_open_reg
   shift TT hold      +12.1  u_packetizer.line_tag[18]_reg -> u_array.g_full.g_lane[0].g_lead.u_lane.g_dtype[4].dtype_reg
   shift FF setup   +8752.3  axi_arready -> axi_araddr[34]_reg
   shift FF hold       +3.7  u_array.g_full.g_lane[0].g_lead.u_lane.u_fp64_add.s3_total[31]_reg -> low_data[235]_reg

.. image:: r7-final.png
   :alt: Routed layout of run R7

.. image:: r7-congestion.png
   :alt: Global-route congestion of run R7

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - Sign-off verdict
     - SIGNOFF OPEN (clock-pin slew)
     - SIGNOFF PASS
   * - Setup slack, worst of func and shift at SS, TT, FF
     - +12.0 ps (func, SS)
     - +18.2 ps (func, SS)
   * - Hold slack, worst of every mode and corner
     - +1.9 ps (func, FF)
     - +3.7 ps (func and shift, FF)
   * - Clock-pin slew at TT, sign-off
     - 71.6 ps, 11 pins over 60 ps
     - 56.4 ps, none over 60 ps
   * - Clock-pin slew at SS, make clock-slew
     - 83.9 ps, 46 pins over 60 ps
     - 66.4 ps, 33 pins over 60 ps
   * - Worst leaf, routed less estimated slew at SS
     - +33.0 ps
     - +10.7 ps
   * - ``core_clk`` skew at SS and FF, own check
     - 74.5, 56.5 ps
     - 74.4, 56.1 ps
   * - ``host_clk`` skew at SS and FF, own check
     - 14.4, 12.4 ps
     - 14.5, 12.8 ps
   * - Clock skew, sign-off's measure
     - 61.6 ps
     - 65.5 ps
   * - Port registers from the mean, sign-off's measure
     - 24.5 ps
     - 23.6 ps
   * - Host tree against the core tree at SS and FF
     - 9.2, 8.4 ps
     - 9.4, 8.6 ps
   * - Rule 1 on the trunks alone / routed database
     - 13 / 13 pieces, 4.5 um
     - 0 / 0 pieces
   * - Trunk groups
     - 4
     - 8
   * - Rules 2 and 3
     - 0 and 0
     - 0 and 0
   * - LEF abstract, shapes on reserved tracks
     - 0 of 15,057
     - 0 of 15,059
   * - Placed cells, utilization
     - 52,360, 61.1%
     - 52,343, 61.1%
   * - SLVT share
     - 2.9%
     - 2.9%
   * - Wire, vias
     - 349,391 um, 515,169
     - 347,385 um, 513,905
   * - Wire on M6 and M7
     - 45,696 and 4,177 um
     - 45,778 and 4,269 um
   * - Power, IR drop
     - 105.2 mW, 1.71%
     - 105.2 mW, 1.71% (12 mV on VSS)
   * - ECO changed cells and rerouted nets
     - 73, 146
     - 67 cells (hold buffers and one upsized leaf driver), 134
   * - Timing model, worst optimism at SS
     - +39.7 ps setup (AXI inputs), +21.5 ps hold
     - +0.5 ps setup, +19.2 ps hold (``rx_ready``)
   * - Mutants, coverage
     - 27 of 30, 18 of 20; 100%, 100%
     - 27 of 30, 18 of 20; 100%, 100%
   * - Run time
     - 145 minutes
     - 151 minutes, then 18 for the second sign-off

What failed or went unchecked
-----------------------------

- The verdict ``SIGNOFF PASS`` comes from the second ``make signoff`` in R7's clone, after the pending rows were
  removed; the first, from the empty folder, failed only on the stale row. A run from an empty folder at a commit with
  the empty pending list has not been made.
- Clock-pin slew misses the 55 ps aim by 1.4 ps on two pins (limit 60 ps met). The ECO's in-session reading of the
  upsized leaf (54.4 ps) was 2 ps under the fresh extraction after the reroute.
- The ECO's trunk reroute was tried only on R6's database, where it left 67 end-of-line markers on M2 against the
  fence and would have been dropped. It did not run in R7, which had nothing to reroute.
- Hold ends +3.7 ps at FF, under the ECO's 8 ps margin, on scan SI pins; the repair's reason for stopping was not found.
- The timing model still reads up to 19.2 ps more hold slack at the outputs than flat timing; the integration notes
  give the chip that margin.
- The tree stage's leaf-span bound does not hold on leaves that the tree builder makes from a branch net with few
  flops: R7's worst leaf spans 26 by 54 um.
- The leaf move across SRAMs was judged on the tree stage's counts and on the routed result, not proved to leave no
  detour in every case.
