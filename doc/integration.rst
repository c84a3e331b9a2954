Grouse-CRR integration notes
============================

The NIC holds two instances of ``grouse_crr``, one for each network port. The instances share nothing, and each needs
its own receive stream, transmit stream and AXI4 read port. The ports and the behaviour at them are specified in the
Grouse-CRR interface, and the floorplan, clocks and power grid in the Grouse-CRR specification.

Hand-off views
--------------

``make handoff`` writes every view of the block into ``build/handoff/`` from the final database of ``make signoff``,
and a ``MANIFEST`` there names each file, the script that wrote it, and the commit and sign-off record of the
database. It starts no flow stage.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``grouse_crr.gds``
     - The final layout with fill, streamed with the platform's layer map.
   * - ``grouse_crr.lef``
     - The abstract: outline, every signal pin on its layer and edge, the supply pins on M9, and obstructions. M1 to
       M5 and M8 are covered whole, apart from a spacing-wide window around each pin. M6 and M7 carry the block's
       own shapes only, so the reserved tracks stay open for your crossing nets.
   * - ``grouse_crr_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - The timing model in mode func at each corner, with the clock pins' latency. See Timing model below.
   * - ``grouse_crr.v``
     - The final netlist without fill, decap and tap cells, for timing.
   * - ``grouse_crr_lvs.v``
     - The netlist with every cell and the supplies, for LVS.
   * - ``grouse_crr_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - The sign-off extraction of each corner. The kit has one set of extraction rules, so the three files are
       equal and the corners differ only in their cell libraries.
   * - ``grouse_crr_func.sdc``, ``grouse_crr_shift.sdc``
     - The constraints of each mode as the final timing reads them, with the port delays counted from the built
       clock tree.

The abstract is checked with the rule check's count of shapes on reserved tracks (``abstract_check.rpt``), which
must be zero, and the same check is run on a copy with M6 covered whole, which must fail.

Timing model
~~~~~~~~~~~~

Each model is written from the routed netlist with that corner's extraction, one corner to a session, from the
functional constraints without their driving cell. Read it with the SDC of your chip, not with the block's, and apply
your chip's cell-delay derates to it as you would to any other cell.

The model's setup and hold arcs at the inputs include the block's on-chip variation derates (0.95 early and 1.05 late on
cells and nets, 0.90 and 1.10 on the SRAMs). OpenSTA's ``write_timing_model`` sets the constraints' derates aside, and
a chip's ``-cell_delay`` derate does not reach a setup or hold arc. The hand-off therefore writes each corner's model
twice in the same session: once as the tool makes it, and once after the block's delays have been written to an SDF,
scaled by the derates and read back. The input checks are taken from the second model. The clock-to-output arcs and the
clock-tree latencies come from the first, without derates, so that your derates apply to them.

Checking the model
^^^^^^^^^^^^^^^^^^

The model is read back in OpenSTA against a wrapper that instantiates the block once with the block's own port
delays, and its worst slack per port group is compared with flat timing of the netlist (``model_check.rpt``). A row
where the model shows more than 1 ps more slack than flat timing is marked optimistic.

The figures below come from run R6's database, the one that the release's views are built from. Two runs were made
on it. ``make handoff-derate-one`` writes and checks each corner's model with the ``set_timing_derate`` lines left out
of the constraints, so that flat timing has no derate either (``build/handoff_experiment/derate_one/model_check.rpt``).
With derate 1.0 the model matched flat timing within 0.5 ps at every input group and corner, against up to +39.7 ps
with the derates in the release model, so the derates were the cause at the inputs. The outputs kept their hold
difference with derate 1.0 (+20.2 ps at ``rx_ready`` at SS, +14.3 ps at TT and +10.5 ps at FF), so that difference has
another cause.

The model holds one clock-to-output arc per output (``timing_type : rising_edge``), and the tool takes it from the late
analysis. Flat hold timing uses the early analysis, whose delays are lower even without a derate, because the kit's
cells have lower pin capacitances and slews in it (at SS, 483.3 ps against 502.8 ps from ``core_clk`` to ``rx_ready``).
An early arc was tried beside the late one in the SS model, and OpenSTA timed hold through the late arc all the same,
so the hold difference at the outputs stays.

The table gives model less flat slack in ps, for the release model of run R6 and for the model that ``make handoff``
writes now. A positive figure is optimistic.

.. list-table::
   :header-rows: 1

   * - Port group
     - Check
     - SS, release
     - SS, now
     - TT, release
     - TT, now
     - FF, release
     - FF, now
   * - Receive stream inputs
     - Setup
     - +22.32
     - +0.00
     - +16.18
     - +0.00
     - +12.98
     - +0.00
   * - Receive stream inputs
     - Hold
     - +15.08
     - +0.00
     - +11.93
     - +0.00
     - +10.44
     - +0.00
   * - ``rx_ready``
     - Setup
     - -0.71
     - -0.71
     - -0.48
     - -0.48
     - -0.33
     - -0.33
   * - ``rx_ready``
     - Hold
     - +19.23
     - +19.23
     - +13.56
     - +13.56
     - +9.98
     - +9.98
   * - Transmit stream outputs
     - Setup
     - -0.47
     - -0.47
     - -0.32
     - -0.32
     - -0.22
     - -0.22
   * - Transmit stream outputs
     - Hold
     - +16.31
     - +16.31
     - +11.49
     - +11.49
     - +8.19
     - +8.19
   * - ``tx_credit``
     - Setup
     - +16.72
     - +0.00
     - +12.82
     - +0.00
     - +10.57
     - +0.00
   * - ``tx_credit``
     - Hold
     - +17.13
     - +0.00
     - +13.11
     - +0.00
     - +10.80
     - +0.00
   * - AXI inputs
     - Setup
     - +39.66
     - +0.33
     - +28.31
     - +0.35
     - +22.01
     - +0.00
   * - AXI inputs
     - Hold
     - +19.09
     - +0.00
     - +14.61
     - +0.00
     - +11.59
     - +0.00
   * - AXI outputs
     - Setup
     - -1.20
     - -1.20
     - -0.79
     - -0.79
     - -0.55
     - -0.55
   * - AXI outputs
     - Hold
     - +18.01
     - +18.01
     - +11.99
     - +11.99
     - +8.72
     - +8.72
   * - ``core_rst_n``
     - Setup
     - +28.84
     - +0.00
     - +21.80
     - +0.00
     - +17.84
     - +0.00
   * - ``core_rst_n``
     - Hold
     - +21.14
     - +0.00
     - +15.25
     - +0.01
     - +12.80
     - +0.00
   * - ``host_rst_n``
     - Setup
     - +23.86
     - +0.47
     - +17.50
     - +0.00
     - +13.98
     - +0.00
   * - ``host_rst_n``
     - Hold
     - +21.49
     - +0.00
     - +15.72
     - +0.00
     - +12.50
     - +0.00
   * - ``scan_in``
     - Setup
     - +22.13
     - +0.00
     - +13.95
     - +0.00
     - +11.53
     - +0.00
   * - ``scan_in``
     - Hold
     - +18.55
     - +0.00
     - +14.05
     - +0.00
     - +11.51
     - +0.00
   * - ``scan_out``
     - Setup
     - -0.48
     - -0.48
     - -0.34
     - -0.34
     - -0.25
     - -0.25
   * - ``scan_out``
     - Hold
     - +16.79
     - +16.79
     - +11.50
     - +11.50
     - +8.67
     - +8.67

The +0.3 to +0.5 ps left in setup at the AXI inputs and ``host_rst_n`` is within the check's tolerance, and it
appears with derate 1.0 too, so it comes from the round trip through the SDF. When the SDF is read back, OpenSTA finds
no arc for some of the kit's conditional delays (warning STA-0191 in ``build/handoff/work/model_*.log``), and those
arcs keep the delay of the cell's unconditional arc.

Margin at the chip
^^^^^^^^^^^^^^^^^^

Setup through the model is within 1.2 ps of flat timing, and at the outputs the model is the more pessimistic, so
setup needs no margin of its own. Hold at the outputs is optimistic, so you must leave the following hold margin at the
receiving end of each output group, or time the block flat from ``grouse_crr.v`` and its SPEF.

.. list-table::
   :header-rows: 1

   * - Output group
     - SS
     - TT
     - FF
   * - ``rx_ready``
     - 19.3 ps
     - 13.6 ps
     - 10.0 ps
   * - Transmit stream outputs
     - 17.1 ps
     - 11.6 ps
     - 8.2 ps
   * - AXI outputs
     - 18.3 ps
     - 12.1 ps
     - 8.9 ps
   * - ``scan_out``
     - 16.9 ps
     - 11.6 ps
     - 8.7 ps

Each figure is the larger of run R6's and run R7's difference, rounded up. Run R7's models, built by ``make handoff``
from its database, read 12 output hold rows as optimistic, at most +19.2 ps (``rx_ready`` at SS), and every input
row within 0.5 ps of flat timing.

The input groups need no hold margin beyond your own. At FF the flat hold slack at the block's inputs is as low as
+6.1 ps in R7 (+5.9 ps in R6, ``axi_rdata`` into the host read register), and the model shows the same.

Placement
---------

You must place both instances in orientation R0, with the receive pins on the west edge, the transmit pins on the east,
the AXI pins on the north and the scan pins on the south. Rotation would swap the roles of M6 and M7 and move the
reserved tracks off the chip's grid. A mirrored instance keeps its reserved tracks on the chip's grid only if the die
width (for MY) or height (for MX) less 0.032 um is a multiple of 0.256 um, which the die size does not guarantee.

Reserved tracks on M6 and M7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every fourth track on M6 and M7 is reserved for chip-level nets that cross the block. The block counts its tracks from
its own die origin, at the kit's offset of 0.016 um and pitch of 0.064 um, and leaves track ``k`` to the chip when
``k mod 4 = 0``. The reserved tracks are therefore at 0.016 + 0.256m um from the block's origin in x (M7) and in y
(M6).

You must place each instance so that its die origin lands on the chip's reserved-track grid. With the chip's tracks at
the same offset and pitch, counted from the chip's origin, the x and y placement offsets must be multiples of 0.256 um.

Your crossing nets must use exactly those tracks, as minimum-width (0.032 um) wires. The block keeps its shapes only the
kit's spacing away from a minimum-width wire on a reserved track, which is 0.032 um for its own minimum-width shapes. A
wider chip wire needs 0.072 um and will break the kit's spacing against the block's shapes. The block's rule check
covers only minimum-width wires on the reserved tracks, so any other chip shape over the block must be checked by the
chip's DRC on the merged layout.

The block uses M1 to M7 for signals and M8 and M9 for its power grid, so you can route no signal over it on M8 or M9.

Supplies
~~~~~~~~

The supply pins (VDD and VSS) are on M9. The block meets its static IR-drop limit of 2.5% of the supply on each rail
measured from those pins. The drop of the chip's own grid down to the pins adds to it, so the chip budget must leave
room for both.

Clocks
------

``host_clk`` must be ``core_clk`` divided by two at the clock generator, so that every rising edge of ``host_clk``
coincides with a rising edge of ``core_clk``. The block times the two clocks together, and signals cross between its
domains on ordinary timed paths of one core period with no synchronizer. Any offset between the two rising edges at
the block's pins therefore comes straight out of those paths.

You must balance the insertion delays of both clocks from the generator to the block's pins, so that their rising edges
are aligned at the pins within the chip's skew budget. Inside the block the host tree is balanced to the core tree
within 30 ps. The block does not need a particular phase of the divider at reset, because it finds the phase from its
own host-domain register.

Both clock pins are on M7 at the centre of the north edge, so that your clock trunk on M6 and M7 reaches them without
leaving those layers. ``core_clk`` stands on the M7 track with ``k mod 4 = 2`` nearest 0.75 um west of the edge's
centre and ``host_clk`` on the one nearest 0.75 um east of it, each 0.032 um wide and 0.2 um long at the edge. Those
tracks are two tracks from the reserved tracks on either side, so your trunk reaches each pin on its own track without
touching a reserved one. The pins' exact positions are in the block's LEF abstract. The resets stay on M5 beside them.

In scan shift both clocks run at 10 ns (100 MHz) and ``scan_en`` is high. In functional operation ``scan_en`` must be
held low.

Resets
------

Each reset is synchronous to its own clock and active low. You must drive ``core_rst_n`` from a flop on ``core_clk`` and
``host_rst_n`` from a flop on ``host_clk``. The minimum lengths are given in the Grouse-CRR interface, section Clocks
and resets.

The neighbours of each clock domain must be reset with it:

- The port pipeline that drives the receive stream and the receiver of the transmit stream are reset with
  ``core_rst_n``. Neither may hold half a packet or old credits when the reset ends.
- The host interconnect that serves the AXI read port is reset with ``host_rst_n``. Every read outstanding when the
  reset starts must be ended, and no data of it may return afterwards.

If these peers are not reset together with the block, a core reset can leave a packet half received or credits
uncounted, and a host reset can leave old read data on its way to the block.

AXI4 read port
--------------

The block is a read-only AXI4 master with a 48-bit address and 512-bit data. It does not have the signals below, which
you must tie at the chip level.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Signal
     - Value
   * - ``ARID``
     - A constant, different for the two instances if they share an interconnect port. Every read of one instance
       must carry the same ID, because the block relies on the data returning in issue order.
   * - ``ARLOCK``, ``ARQOS``, ``ARREGION``
     - 0
   * - ``ARCACHE``, ``ARPROT``
     - The values that the chip uses for reads of host memory
   * - ``RID``
     - Not connected. The interconnect must route each instance's read data back to it by ID or by port.
   * - ``RLAST``
     - Not connected. The block counts the four beats of each burst itself.
   * - Write channels (AW, W, B)
     - ``AWVALID`` and ``WVALID`` tied to 0 and ``BREADY`` to 1, if the interconnect port has them

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Each chain lies within one clock domain,
so the block needs no lockup latch.
