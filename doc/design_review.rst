Grouse-CRR design review
========================

The architecture was reviewed before design work, from the requirements and the architecture alone, by working
concrete cases through it and recomputing its budgets. Only faults that could be shown with a failing case were
reported. Every finding was fixed in the architecture, and the fixes are part of the Grouse-CRR specification and the
Grouse-CRR interface. Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - serious
     - With 63 tags in use and a slow host, a configuration read is followed next cycle by a request. The free-tag count
       changed only at the decide stage and ``rx_ready`` is registered, so the request was accepted and its first four
       beats overwrote the staging words of the oldest live tag. Six back-to-back configuration reads at 62 tags
       reused live header words in the same way.
     - The parser reserves a tag at the first beat of every request and configuration read. A duplicate keeps its tag
       and frees it in ring order with no answer. ``rx_ready`` falls while enough tags remain for the packets still
       in flight.
     - ``test=ring_full``
   * - DR-2
     - serious
     - ``axi_arready`` is low for 20 core cycles while requests arrive at cycles 0, 8 and 16. The third request
       overwrote the second in the single issue register, so every later tag received the data of the next read and
       the last tag received none.
     - A host read queue of four entries, with one core-side credit per entry returned at the AR handshake. A request
       is admitted only with a tag and a credit. During a host reset a request needs no credit and gets the error
       result.
     - ``test=stalls``, ``test=host_reset``, and the Murphi pipeline model with the credit wait
   * - DR-3
     - serious
     - An idle ring, a host that answers within two host cycles, and a sender that pauses for 25 cycles after beat 3.
       Host beats 2 and 3 entered the lanes before operand beats 4 to 7 were staged, and result beats 4 to 7 used the
       previous owner's words with no error.
     - Host beat ``k`` of tag ``t`` enters the array only when staged beats ``2k`` and ``2k+1`` of tag ``t`` are
       written. The read data waits in the host FIFO.
     - ``test=fast_host``
   * - DR-4
     - serious
     - A core reset after beat 3 of a request. After the reset the parser took beat 4 as a first beat and decoded its
       ``rx_meta`` as a header. A core reset during an answer restarted the credit counter while the receiver still
       held beats that it had not credited.
     - The port pipeline and the transmit receiver are reset with ``core_rst_n``, so neither holds half a packet or
       old credits when the reset ends. The credit counter restarts at zero and the receiver advertises its buffer
       again. This is a requirement on the chip, given in the interface and the integration notes.
     - ``test=core_reset``
   * - DR-5
     - serious
     - The context macros power up with random contents. The first request to an operation that was never configured
       read armed as set and issued a host read to a random address, and in four-state simulation ``tx_valid`` and
       ``axi_arvalid`` went unknown. After a core reset alone, stale bitmap bits dropped retries as duplicates for
       ever.
     - 256 armed flops in the match unit, cleared by the core reset and set by the configuration write that loads
       word A and clears word B.
     - ``test=core_reset`` (a request to a never-armed operation, a retry after a core reset), and the four-state
       Icarus run
   * - DR-6
     - serious
     - Host beats 0 and 1 of a tag are reduced and result beats 0 to 3 sent, and then ``host_rst_n`` falls. The only
       error answer was one beat long, so the answer never got its last beat.
     - An answer whose first beat has left is completed to eight beats with ``tx_last`` and ``HOST_RESET`` in
       ``tx_status``. A tag not yet started gets the one-beat error result.
     - ``test=host_reset`` (a host reset at each beat position of an answer)
   * - DR-7
     - serious
     - A lane stage at SS: 909 ps less 25 ps uncertainty, 80 ps skew, about 84 ps clock to output and 30 ps setup
       leaves 690 ps, or 657 ps after 5% OCV. A logic budget of 650 ps left about 7 ps for all wire.
     - About 560 ps of cell delay per stage at SS in synthesis, with local skew inside a lane held to 30 ps. The FP64
       depth follows from that budget.
     - The synthesis timing report of each lane stage, and placed timing at SS with scan flops, clock gates, OCV and
       uncertainty included
   * - DR-8
     - serious
     - The sign-off clock check holds port registers to the larger of 5% of the period and 30 ps from the domain
       mean, which is 45 ps for ``core_clk``. With 6,300 sinks at 0 to 30 ps and 650 edge registers at 75 ps, the
       skew met 80 ps but the edge registers were 54 ps from the mean of 21 ps.
     - Port registers within 30 ps of their domain's mean arrival at SS and FF, as a target of the clock tree.
     - The project's clock skew script after the tree is built (each domain's skew, and the port registers' offset
       from the mean), and the clocks check of ``signoff run``
   * - DR-9
     - serious
     - The kit needs 0.072 um on M6 and M7 between a reserved-track wire and any shape 0.033 um wide or more. A 0.16 um
       via landing centred between reserved tracks is 0.032 um from each reserved wire. It met the first wording of
       rule 3 but breaks the kit's spacing once the chip routes the track.
     - The keep-out is the kit's spacing for the shape's width, so only minimum-width shapes fit between reserved
       tracks. Power stacks are single-cut on tracks with ``k mod 4`` = 1 or 3, and clock trunks use double spacing at
       minimum width.
     - The rule check, seen to fail on a database with a wide landing beside a reserved track, then run on the
       database after the power grid and on the routed database
   * - DR-10
     - serious
     - With the staging row centred (x 40.8 to 137.7 um of a 178.5 um core), the two context pairs side by side at the
       north edge spanned x 0 to 63.4 um and covered the part of the north edge where lane 0's ``axi_rdata`` pins and
       host registers belong.
     - The context pairs are stacked in one column about 32 um wide at the north-west corner, and the staging row
       moves east to keep a 15 um channel to it. The lane band is checked against the first synthesis.
     - The floorplan check (``check_floorplan.py``) and the placement density map
   * - DR-11
     - minor
     - A sustained stream of one request and then one configuration read. The one-beat answer took an array slot in
       phase A, so the next request waited for the next phase A, and the transmit rate fell to 0.80 beats per cycle
       against 0.89 offered.
     - One-beat answers bypass the array and join the result stream in ring order through a two-beat buffer ahead of
       the transmit register.
     - ``test=mixed`` (transmit rate equal to the offered rate)
   * - DR-12
     - minor
     - At full rate each tag lives about 27 core cycles outside the host read, so 64 tags cover a host latency of only
       up to about 485 core cycles (440 ns).
     - None in the design, because the tag count follows from the staging size. The bound is stated in the
       specification and the interface, and the sustained workload runs with a host latency of 300 core cycles.
     - ``test=workload``, which prints the throughput figure
   * - DR-13
     - minor
     - The host-domain toggle register, held in host reset, froze the staging phase. A beat waiting for its bank, and
       the answers queued behind it, waited for the whole reset.
     - A free-running phase register in the core domain, aligned from the host toggle register only while the host
       domain is out of reset.
     - ``test=host_reset`` (a host reset while a request is being staged and a configuration read waits behind it)
   * - DR-14
     - minor
     - A configuration read at the head of an empty ring was ready one cycle after its commit, so the packetizer read
       header word ``t`` at the edge that wrote it and sent old data in ``tx_meta``.
     - The packetizer reads a header word no earlier than the cycle after it is written.
     - ``test=ring_full`` (a configuration read into an empty ring, with ``tx_meta`` checked)
   * - DR-15
     - minor
     - Reserved tracks lie at 0.016 um modulo 0.256 um from the origin, so straps centred on multiples of 0.256 um put
       every via stack on a reserved track. No multiple of 0.256 um is on the M5 grid either.
     - The M5 strap pitch is a multiple of 0.768 um. The stacks land on M7 tracks with ``k mod 4 = 1`` and M6 tracks
       with ``k mod 4`` = 1 or 3, and offsets count from the die origin.
     - The rule check on the database after the power grid, before placement (zero shapes on reserved tracks), and on
       the routed database

Status of the covering runs
---------------------------

Every testbench run named above passes on the RTL, in ``signoff run --only lock,design,bench,mutants,coverage`` and
in the bench check of run R6's whole sign-off (16 of 16 items).
The four-state Icarus run (``scripts/check_xprop.sh``) passes, after it found ``tx_last`` and ``tx_status`` unknown
before the first answer and the RTL was changed to reset them. For DR-7, a synthesis-only timing run of one lane gave
372 to 415 ps a stage at SS, and placed setup at SS is +112 ps (run P4 in ``runs/``). For DR-9 and DR-15, the rule
check (``scripts/check_rules.py``) counts zero on the databases after the power grid and after placement, and fails on
its wide-landing and reserved-stack cases. For DR-10, the floorplan check passes on the placed database and on the
routed one. On the routed database of run R6, the clock skew script of DR-8 passes at SS and FF in both modes, with
port registers at most 24.5 ps from their domain's mean, and the clocks check of ``signoff run`` passes its port
register items. The rule check on that database counts 0 for rules 2 and 3 (DR-9), but rule 1 fails with 13 pieces
of trunk wiring below M6 on 8 nets (11,382 in run R3), which stays open.

Second reading of the plan
--------------------------

A second reading of the plan worked five more cases through it, all at the edges of the transmit credits, the read
queue and the resets. Each case fails on the plan as written, and each is closed by a rule that is now part of the
Grouse-CRR specification or the Grouse-CRR interface. The testbench drives every case on the design, and all of them
pass.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Fails on the plan
     - Rule in the design
     - Run
   * - SR-1
     - A request, three configuration reads and a request, with the first request's host data late, so that both
       reads return back to back. The second result entered the array right behind the first while the three
       one-beat answers waited, and the two-beat buffer lost a result beat. If the second result took the last
       transmit credits, the first one-beat answer could never leave and no credit came back.
     - yes
     - Transmit credits are reserved in ring order, two for each host beat. A host beat enters the array only after
       every one-beat answer ahead of it has been placed, and a one-beat answer is held back in the cycle in which
       it would meet a result beat at a full buffer.
     - ``test=mixed`` (one to seven one-beat answers of each kind between a late result and the next, with
       plenty, exactly enough, starved and two credits), ``test=host_reset`` (the same pair behind about 40
       ``HOST_RESET`` answers)
   * - SR-2
     - A core reset alone while ``axi_arvalid`` is high and ``axi_arready`` low. Emptying the read queue withdrew
       the address before its handshake. With 64 reads outstanding on a slow host, fresh read credits let 64 more
       reads go out, 128 in all.
     - yes
     - The address presented at the core reset stays until its handshake, and its data is discarded. The core
       gets its read credits back only when every read issued before the reset, the presented one included, has
       completed.
     - ``test=core_reset`` (the address held over the reset, and 60 to 64 reads outstanding with new traffic at
       once). The host model fails any run with more than 64 reads outstanding or a request accepted while old
       reads are outstanding.
   * - SR-3
     - Host beats 0 and 1 of a tag in the array and none of its result beats sent when a host reset starts. A tag
       that had not started by the plan's wording got the one-beat error, and its four result beats left later
       under the next tag.
     - yes
     - A tag is started when its first host beat enters the array, and a started tag is completed to eight beats.
       A tag whose four host beats have all entered is answered normally.
     - ``test=host_reset`` (a host reset 0 to 11 cycles after host beat 1, before any result beat has left)
   * - SR-4
     - A request admitted without a read credit in the last cycle of a host reset and decided after it. It issued
       a read, so the core held five credits for four queue entries, and with ``axi_arready`` low a fifth read was
       queued and lost.
     - yes, the plan does not say in which stage the reset is seen
     - The host reset state at the first beat is carried to the decide stage, and such a request gets
       ``HOST_RESET``.
     - ``test=host_reset`` (a request in each cycle around the end of a host reset with ``axi_arready`` held low
       and more requests behind it, at most four reads held)
   * - SR-5
     - A host base of 0x1F80 gives a burst across a 4 KB boundary, and a base of 0x1008 needs five bus beats.
     - yes
     - Segments are 256-byte aligned. A configuration write with any of base bits 7 to 0 set is invalid and leaves
       the operation unarmed.
     - ``test=errors`` (bases 0x1F80, 0x1008 and 0x0001 unarmed, 0x1000, 0x1F00 and 0xFF_FFFF_FF00 armed). The host
       model checks the alignment and the 4 KB boundary of every read in every run.

Findings of the closure work
----------------------------

Reading the whole sign-off runs (R3 for CL-1 to CL-4, R6 for CL-5 to CL-8, R8 for CL-9 to CL-11, R9 for CL-12 and
CL-13, R10 and R11 for CL-14) and their flow gave fourteen more findings on the block and its flow. Each names its fix, or says
that it is not fixed, and the run or check that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Finding
     - Fix
     - Check or run
   * - CL-1
     - ``core_clk`` and ``host_clk`` were pins on M5 at the north edge, so the chip's clock trunk on M6 and M7 had to
       leave those layers to reach the block's root.
     - Both clock pins are on M7, on tracks with ``k mod 4 = 2``, two tracks from the reserved ones on either side.
     - The floorplan check's pin-layer and clock-pin-track items, seen to fail on a clock pin on M5 and on one on a
       reserved track, pass on the placed and routed databases of run R6.
   * - CL-2
     - The leaf balancing of the clock tree stopped at its cap of ten rounds with a leaf still about 32 ps from its
       domain's mean.
     - The balancing runs until a round changes nothing, with a cap of 30, and reports its rounds and worst early
       and late leaf.
     - Run R6: 17 rounds, the last with no change, worst leaf 37.6 ps early and 36.2 ps late of its domain's mean
       (``cts.rpt``).
   * - CL-3
     - Global routing only warned when overflow remained after repair, and detailed routing then started anyway.
     - The global-route stage stops with an error while overflow remains.
     - The flow's stage checks; run R6 reached detailed routing with 0 overflow. No run has yet met the error.
   * - CL-4
     - The ECO stage rerouted every net, and so could undo the clock trunks' routing.
     - The ECO reroutes only the nets of new, moved or resized cells, and on DRT-1231 or a router error naming nets,
       destroys those nets' wires too and routes again, up to four times.
     - Run R6: the ECO added 73 hold buffers, rerouted their 146 nets in one attempt with 0 router violations,
       and rule 1 kept its 13 pieces from detailed routing.
   * - CL-5
     - A leaf whose buffer lay across a context SRAM from its flops was routed around the macro, 64 um of wire where
       the tree stage's estimate drew 35 um across it, and read 83.9 ps at SS against an estimate of 50.9 ps.
     - The tree stage moves a flop across an SRAM from its leaf buffer to the nearest leaf of its clock on its side,
       and a leaf buffer with all its flops across to them. The ECO upsizes any leaf driver still over 55 ps at TT.
     - ``make leaf-slew`` and ``make clock-slew``; run R7: 30 leaf buffers and 30 flops moved, none left across, worst clock pin 56.4 ps at TT against 71.6 ps in R6.
   * - CL-6
     - Trunk groups chosen by route conflicts put a buffer's input and output nets together, whose pin windows
       overlap on the buffer, and the router joined two pins of one net on M2 through its neighbour's window.
     - No group holds two nets whose windows touch, and earlier groups keep their wires without guides.
     - Rule 1 on the trunks alone, 0 pieces against R6's 13; run R7: 8 groups, 0 pieces on the routed and final databases.
   * - CL-7
     - The hand-off's Liberty models carried none of the block's derates on their setup and hold arcs, and read up to
       39.7 ps more slack at the inputs than flat timing.
     - The input checks come from a model written from derated delays, and a second model per corner, read with
       ``read_liberty -min``, has clock-to-output arcs from early delays.
     - ``make handoff-model-check``, which fails on an optimistic row; on R7's database inputs within 0.5 ps of flat
       timing and every output within 0.001 ps at every corner (up to +19.2 ps at SS with the late arcs alone).
   * - CL-8
     - The flow's extraction counted every via as a short, because the technology LEF gives the cut layers no
       resistance, so the ECO stage judged slew and hold on lighter wires than sign-off.
     - The flow's extraction takes the platform's via resistance.
     - On R6's database the ECO read the worst leaf at 70.9 ps at TT against sign-off's 71.6 ps.
   * - CL-9
     - The functional ECO's cones loaded the operand registers' output nets, and the FP64 adder's stage-1 path from
       ``peer[32]`` of lane 0, at +18.2 ps in release 1.1, read -19.0 ps at SS. The resizer cannot split a load off
       a held driver (RSZ-0075).
     - Where a start register's own paths are under 5 ps of setup slack after the resizer, the ECO's repair moves the
       cone's loads behind one new buffer beside it, and then sizes the new cells for 5 ps of margin. A buffer on
       every cone input (541) stalled detailed routing at 557 markers.
     - Run R8: one register split, +1.1 ps at SS on estimated wires. Run R9: three registers split, +6.0 ps at SS on
       the trial's extraction with estimated wires for the changed nets; the final figures are in its run record.
   * - CL-10
     - A second route after the repair, on the routed cones, stopped on the scan-enable pin of
       ``low_data[124]_reg`` without an access point (DRT-1231) in every form tried: with the repair's cells padded
       and every other cell locked, and with every instance's stored pin access cleared. No new cell stands within
       3 um of that flop. Once that 60-load net was rerouted the route stalled at 170 markers, and at 8,320 with
       every new net.
     - The repair is found on a trial of the function stage, routed and extracted, and written as edits, which the
       function stage's final run applies to the same placed cones before its one route. The trial's own route then
       stopped the same way on ``fifo_data[252]_reg/SE`` with the renamed RTL patch's cones, and did not once the new
       cells were legalized with one free site on each side; why abutting new cells take a pin's access away is not
       proven.
     - Runs R8 and R9 (the trial's route with padded new cells is in R9's run record).
   * - CL-11
     - The hold repair left scan SI pins under its 8 ps margin because the resizer rolled back every buffer it put on
       them, by a slew guard that compares its own estimate of the edited net with the extracted slew, and the
       rollback left those nets without wires in the session, which then read them at -10 to 0 ps.
     - Not fixed in a release. A buffer in front of each such pin before the repair let the repair keep its buffers.
     - Trial on R7's routed database: FF hold +3.7 to +8.0 ps, setup unchanged at +18.2 ps.
   * - CL-12
     - The function stage's route with the repair's edits ripped up and rerouted two clock trunk nets near new cells,
       with 12 pieces below M6 (rule 1), and the trunk reroute still had 44 markers after six passes when it was
       stopped.
     - The function stage sets the trunk nets' wires to FIXED before it routes, which the detailed router keeps as
       they are, and back to ROUTED in the database it writes (``eco/scripts/wire_type.py``, which fails unless only
       the wire type changed). Holding the trunks as special nets instead crashed the router as it wrote its access
       points. Holding every routed net FIXED, so that the router could not reroute untouched nets either, stopped on
       a scan-enable pin without access (DRT-1231) and then still had 3,644 markers after five passes.
     - Run R9: rule 1 on the ECO's routed and final databases.
   * - CL-13
     - The function stage routes every touched net afresh, so its wires differ from the trial's on which the repair
       was found: setup read +5.4 ps at SS on the trial and -14.7 ps on the final route (lane 3's take flag).
     - A last stage swaps cells on the worst path from LVT to SLVT of the same size on the routed database, with no
       cell moved and no wire changed, until setup has 5 ps.
     - Run R9: the Vt stage's swaps and setup before and after in its run record.
   * - CL-14
     - With only the trunks held, the ECO's route also rerouted some 830 untouched nets whose pins lie beside the new
       cells, 22 of them clock leaves, and missed the goal of at most 3,942 rerouted nets (4,005 in run R10). Holding
       every routed net FIXED stalled at 390 router markers after seven passes.
     - The function stage also holds FIXED every routed net none of whose M1 and M2 wires crosses a new cell, and
       leaves the 2,468 that cross one free (``make eco-hold``).
     - Run R11 (a development run from R7's database): 3,795 rerouted nets, 0 router violations, setup +7.3 ps at SS
       and hold +4.1 ps at FF in ``signoff run``; runs R12 and R13, both signed off.
   * - CL-15
     - With the look-ahead patch, the first route attempt of the trial and of the function stage stops in pass 2 with
       DRT-1231 on ``fifo_data[252]_reg/SE`` (a held scan-enable net, away from every new cell). A second
       ``detailed_route`` in the same session, without that net's wires, does not read the database again and
       stalled at 1,921 markers.
     - Every route attempt after the first runs in a session of its own (``eco/scripts/eco_route_attempt.tcl``), on
       the database written before the first attempt, with the wires of every net stopped on removed. Why the
       router's pass 2 finds no access point of that pin inside its worker is not known.
     - Run R13: each stage's second attempt routed with 0 markers; 4,077 rerouted nets against the goal of 4,170.

FP64 minimum and maximum
------------------------

The change for release 1.2 was reviewed in the same way before it was made, from the requirements, the plan, the
change and the release 1.1 design. The order key, the integer-path select, the configuration check, word A, the
invalid-write counter and the clocking of the changed registers were worked through and held. The runs and checks
named here are those of the ECO's sign-off configuration (``signoff/grouse_crr_eco.toml``) on the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-16
     - serious
     - INT64 minimum of host -1 (``0xFFFFFFFFFFFFFFFF``) and peer 5. Bits 62:52 are all ones and the fraction is not
       zero, so a NaN flag that ignores the datatype forced the canonical NaN, and the lane returned
       ``0x7FF8000000000000`` in place of -1. Every INT64 value from -2\ :sup:`52`\ +1 to -1 has the pattern.
     - The NaN flags and the order key are qualified by the stage-0 datatype (FP64).
     - ``test=vectors`` with the INT64 rows of ``minmax_vectors.hex`` (-1, -2\ :sup:`52`\ +1,
       ``0x7FF0000000000001`` and ``0x7FF0000000000000`` for sum, minimum and maximum), and the random traffic's INT64
       operations on negative operands
   * - DR-17
     - serious
     - Forcing the NaN into the first candidate register, which also holds the INT64 sum, made that register's fan-in
       cone the whole 64-bit adder, so the ECO would have copied it and re-placed the sum path of stage 1, the
       design's tightest.
     - The canonical NaN loads the second candidate register, which is then taken. The changed registers are the
       second candidate, its take flag and the stage-1 datatype register of each lane, and the configuration check's
       register.
     - The ECO's ``frozen`` and ``goals`` checks (cells added against the copied cones), and the run record's count of
       copied cells with each lane's worst stage-1 path before and after
   * - DR-18
     - minor
     - Rerunning the clock-slew repair at its 55 ps aim on release 1.1, which reads 56.4 ps at TT on one leaf of lane
       0, upsized a tree buffer and failed the frozen clock-tree check.
     - The functional ECO leaves the clock tree alone and judges slew at its 60 ps limit.
     - The ECO's ``frozen`` check (``clock_tree``) and sign-off's clock-pin slew
   * - DR-19
     - minor
     - The key's control (bit 63 and the datatype) drives 63 XOR gates an operand, so it adds an AND gate and a
       buffer tree, not one XOR level, and the compare stage's slack in release 1.1 was not known.
     - The compare stage's slack in release 1.1 was read before the key was chosen over the adder's magnitude compare.
     - ``eco/scripts/report_stage1.tcl``, before and after, in the run record
   * - DR-20
     - minor
     - The change left out the interface, which said that FP64 supports only the sum, and the model's
       configuration-valid check.
     - Both are in the change.
     - The model's tests, and the configuration writes of ``test=errors`` and ``test=collisions``
