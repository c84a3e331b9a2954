Grouse-CRR integration notes
============================

The NIC holds two instances of ``grouse_crr``, one for each network port. The instances share nothing, and each needs
its own receive stream, transmit stream and AXI4 read port. The ports and the behaviour at them are specified in the
Grouse-CRR interface, and the floorplan, clocks and power grid in the Grouse-CRR specification.

Hand-off views
--------------

``make handoff`` writes every view of release 1.2 into ``build/eco/handoff/`` from the functional ECO's final
database, and ``make handoff-1.1`` writes those of release 1.1 into ``build/handoff/`` from release 1.1's final
database, both after ``make signoff``. A ``MANIFEST`` beside the views names each file, the script that wrote it, and
the commit and sign-off record of the database. Neither target starts a flow stage. The two releases have the same
pins and outline. Their abstracts can differ on M6 and M7, which carry the block's own shapes.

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
     - The timing model in mode func at each corner for maximum delays, with the clock pins' latency. See Timing model
       below.
   * - ``grouse_crr_ss_min.lib``, ``_tt_min.lib``, ``_ff_min.lib``
     - The same model with early clock-to-output arcs, read with ``read_liberty -min``.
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

Each corner has two models of mode func, written from the routed netlist with that corner's extraction, one corner to
a session, from the functional constraints without their driving cell. The two have the same pins, checks and
clock-tree latencies and differ only in their clock-to-output arcs, because a Liberty arc holds one delay.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - File
     - Read with
     - Clock-to-output arcs
   * - ``grouse_crr_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``read_liberty -max``
     - Late delays, for setup
   * - ``grouse_crr_ss_min.lib``, ``_tt_min.lib``, ``_ff_min.lib``
     - ``read_liberty -min``
     - Early delays, for hold

You must read both models of each corner, the second with ``-min`` (or as ``-liberty_min`` of the corner's scene), so
that OpenSTA times minimum delays and hold through the early arcs. At SS, for example:

.. code-block:: tcl

   read_liberty -max grouse_crr_ss.lib
   read_liberty -min grouse_crr_ss_min.lib

If you read ``grouse_crr_ss.lib`` alone, hold at the block's outputs is timed with the late clock-to-output delays
and reads up to 18.6 ps more slack than flat timing. Read the models with the SDC of your chip, not with the block's,
and apply your chip's cell-delay derates to both as you would to any other cell.

The setup and hold arcs at the inputs include the block's on-chip variation derates (0.95 early and 1.05 late on cells
and nets, 0.90 and 1.10 on the SRAMs). OpenSTA's ``write_timing_model`` sets the constraints' derates aside, and a
chip's ``-cell_delay`` derate does not reach a setup or hold arc. The hand-off therefore writes the model a second time
in the same session, after the block's delays have been written to an SDF, scaled by the derates and read back, and
takes the input checks from it. The clock-to-output arcs and the clock-tree latencies carry no derate, so that your
derates apply to them.

``write_timing_model`` takes every clock-to-output arc from the late analysis. The early arcs of the ``_min`` model
come from a third model, written after the early delay of every arc has been read back in place of the late one. The
tool builds each clock-to-output table from the path delay and the table of the last cell, without the wire to the
port, so at the block's own output load (4 fF) a table misses the flat arrival by a fraction of a picosecond (0.17 to
0.41 ps on release 1.1). Each table of both models is therefore moved onto the flat arrival (late or early, without
derates) at that load.

Checking the models
^^^^^^^^^^^^^^^^^^^

The models are read back in OpenSTA against a wrapper that instantiates the block once with the block's own port
delays, and the worst slack of each port group is compared with flat timing of the netlist (``model_check.rpt``). The
wrapper is timed twice: with both models, as you must read them, and with the late model alone. ``make handoff`` fails
if, with both models, any output group shows more than 0.01 ps more slack than flat timing, or any input group differs
from flat timing by more than 0.5 ps.

Flat timing is taken after the extraction has been read a second time, because ``write_timing_model`` leaves each
output net reduced without its port load. Release 1.1 as first handed off timed the outputs in that state, and its
flat figures at the outputs were off by up to 1.6 ps.

The table gives the worst hold slack in ps of each output group on release 1.1 (run R7's final database, built with
``make handoff-1.1``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Output group
     - Flat
     - Both models
     - Late model alone
   * - SS
     - ``rx_ready``
     - 222.24
     - 222.24
     - 240.86
   * - SS
     - Transmit stream outputs
     - 75.73
     - 75.73
     - 92.46
   * - SS
     - AXI outputs
     - 89.95
     - 89.95
     - 107.72
   * - SS
     - ``scan_out``
     - 120.50
     - 120.50
     - 136.87
   * - TT
     - ``rx_ready``
     - 157.11
     - 157.11
     - 170.12
   * - TT
     - Transmit stream outputs
     - 47.85
     - 47.85
     - 59.11
   * - TT
     - AXI outputs
     - 58.57
     - 58.57
     - 70.32
   * - TT
     - ``scan_out``
     - 83.04
     - 83.04
     - 94.24
   * - FF
     - ``rx_ready``
     - 111.79
     - 111.79
     - 121.48
   * - FF
     - Transmit stream outputs
     - 27.31
     - 27.31
     - 35.28
   * - FF
     - AXI outputs
     - 40.31
     - 40.31
     - 48.89
   * - FF
     - ``scan_out``
     - 57.04
     - 57.04
     - 65.51

With both models every output group matches flat timing within 0.001 ps in setup and in hold, at every corner. Every
input group is within 0.001 ps of flat timing in hold. In setup the AXI inputs read 0.33 ps (SS) and 0.35 ps (TT) more
slack and ``host_rst_n`` 0.48 ps (SS), which comes from the round trip through the SDF: when the SDF is read back,
OpenSTA finds no arc for some of the kit's conditional delays (warning STA-0191 in ``build/handoff/work/model_*.log``),
and those arcs keep the delay of the cell's unconditional arc.

``make handoff-derate-one HANDOFF_RELEASE=1.1`` writes and checks the models with the ``set_timing_derate`` lines left
out of the constraints, so that flat timing has no derate either. On release 1.1 it gives the same picture: every
output group within 0.001 ps with both models, every input group within 0.5 ps, and the late model alone up to
19.6 ps optimistic in hold at SS.

The tables are exact at the 4 fF load of the block's constraints. With 1 fF on every output, in flat timing and in the
wrapper, both models read up to 0.18 ps more hold slack than flat timing (AXI outputs at SS). With 20 fF, they read up
to 0.72 ps less hold slack and up to 1.16 ps more setup slack (AXI outputs at SS). These two loads were checked once,
at SS only.

Margin at the chip
^^^^^^^^^^^^^^^^^^

With both models read, the outputs need no hold or setup margin beyond your own at a load near 4 fF. For an output
that drives much less, leave 0.2 ps of hold, and for one that drives 20 fF or more, check its setup flat. The input
groups need no margin either. At FF the flat hold slack at the block's inputs is as low as +6.1 ps (``axi_rdata``
into the host read register), and the models show the same.

Release 1.1 as first handed off had only the late models, which read up to 19.2 ps more hold slack than flat timing
at the outputs. If you hold those views, replace them with the current ones and the ``_min`` models.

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

You must balance the insertion delays of both clocks from the generator to the block's pins, so that ``host_clk``
reaches its pin no more than 14.0 ps before and no more than 9.0 ps after ``core_clk``, at every corner. These bounds
are the worst hold slack of the crossings at SS and FF on each release's final database (``make crossings``), with
the constraints' own uncertainty of 8 ps for hold and 25 ps for setup already taken:

.. list-table::
   :header-rows: 1

   * - Release
     - ``host_clk`` early, at most
     - ``host_clk`` late, at most
   * - 1.1
     - 14.4 ps (FF, ``fifo_data[578]_reg`` to ``host_data[66]_reg``)
     - 9.0 ps (FF, ``queue_address[103]_reg`` to ``axi_araddr[31]_reg``)
   * - 1.2
     - 14.0 ps (FF, the same path)
     - 9.3 ps (FF, the same path)

A late ``host_clk`` takes its offset from the setup of paths into ``core_clk`` (209 ps at SS) and the hold of paths
into ``host_clk``, an early one from the hold of paths into ``core_clk`` and the setup of paths into ``host_clk``
(284 ps at SS). The hand-off timing models hold no internal path, so chip-level timing never checks these paths
against the real offset. The 80 ps of skew that the block allows within one domain is not a budget for this offset.

Inside the block the host tree is balanced to the core tree within 30 ps. The block does not need a particular phase of
the divider at reset, because it finds the phase from its own host-domain register.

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

To time shift mode flat in OpenSTA or OpenROAD, hold ``scan_en`` at 1 on the flops' SE pins and leave the clock gates'
SE pins free. A case value of 1 at a gate's SE pin stops its clock, and the flops behind it lose their checks without
a warning.
