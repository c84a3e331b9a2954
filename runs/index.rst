Runs
====

Each row is one run of the flow on the full design at ``LANES`` = 4. For P1 to P4, timing is setup at SS (0.63 V,
100 C) in mode func with 5% OCV, 25 ps setup uncertainty, scan flops swapped in and ideal clocks, from the placement
stage's own report, and hold is at SS with ideal clocks. From R1 on, the figures are from ``signoff run`` on the routed
database with extracted parasitics: setup is the worst slack of every mode and corner, hold the worst of every mode and
corner, DRC the markers outside the classes that stock blocks also break, and the cells and utilization those of the
placement check (cells without fill and taps, utilization with taps and macros).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Placed cells
     - Utilization
     - Record
   * - P1
     - first full RTL, four-stage FP64 adder, stock adder map
     - placement
     - -291.2
     - -31,909.5
     - -7.5
     - not routed
     - not routed
     - 48,315
     - 56.7%
     - :doc:`p1-p4-adder-timing`
   * - P2
     - Han-Carlson adder map
     - placement
     - -189.5
     - -23,215.4
     - -7.5
     - not routed
     - not routed
     - 47,938
     - 56.6%
     - :doc:`p1-p4-adder-timing`
   * - P3
     - six-stage FP64 adder
     - placement
     - -105.0
     - -970.2
     - -7.5
     - not routed
     - not routed
     - not recorded
     - not recorded
     - :doc:`p1-p4-adder-timing`
   * - P4
     - ABC keeps logic levels (``dc2 -l``)
     - placement
     - +112.0
     - 0.0
     - -7.5
     - not routed
     - not routed
     - 46,420
     - 56.5%
     - :doc:`p1-p4-adder-timing`
   * - R1
     - clock tree, global and detailed routing, fill and GDS; no ECO
     - GDS
     - +3.4
     - 0.0
     - -19.4
     - 0
     - 0
     - 50,698
     - 61.4%
     - :doc:`r1-r2-first-route`
   * - R2
     - balanced clock leaves, repair at global route, ECO
     - GDS
     - +11.2
     - 0.0
     - -4.4
     - 0
     - 0
     - 52,700
     - 61.8%
     - :doc:`r1-r2-first-route`
   * - R3
     - buffered ports, slew bound on the leaves, hold margins 10 and 8 ps; the whole sign-off run
     - GDS, sign-off
     - +16.5
     - 0.0
     - +6.3
     - 0
     - 0
     - 54,820
     - 62.3%
     - :doc:`r3-signoff`
   * - R4
     - trials of the rule 1 and leaf-span fixes: no dummy loads, leaves at most 20 um and 20 flops, clock pins on M7,
       trunks routed first under a keep-out (D1, D2 through global routing; T1, T2 trunks alone); rule 1 on the trunks alone 165 pieces (T2)
     - global routing; trunks' first detailed route
     - +38.6 (D2 at global route, SS)
     - 0.0
     - +2.4 (D2 at global route, FF)
     - 0
     - not routed
     - not recorded
     - not recorded
     - :doc:`r4-trunk-reading`
   * - R5
     - the R4 fixes in a whole run from an empty build folder (commit 6c87550)
     - stopped in detailed routing (DRT-0218 on the second route of one session)
     - +32.9 (global route, SS)
     - 0.0
     - -0.5 (global route, FF)
     - 0
     - not routed
     - not recorded
     - not recorded
     - :doc:`r6-signoff`
   * - R6
     - trunks routed in four fenced groups, each route in its own session; ECO route report path fixed (commit 454ddfb)
     - sign-off, ``SIGNOFF OPEN`` (clock slew at TT); rule 1 13 pieces
     - +12.0
     - 0.0
     - +1.9
     - 0
     - 0
     - 52,360
     - 61.1%
     - :doc:`r6-signoff`
   * - R7
     - leaves kept off the SRAMs; trunks in eight groups of non-touching windows; ECO slew and trunk repair (commit
       2cb7b74, pending emptied at f384f89)
     - sign-off, ``SIGNOFF PASS``; rule 1 0 pieces
     - +18.2
     - 0.0
     - +3.7
     - 0
     - 0
     - 52,343
     - 61.1%
     - :doc:`r7-signoff`
   * - R8
     - release 1.2 as a functional ECO on R7's final database: 2,413 cone cells copied, 43 removed, one load split
       (development run, not from an empty folder)
     - ECO repair route; stopped before fill and sign-off
     - -25.1 after the copy; +1.1 estimated after repair
     - not recorded
     - +4.0 (own extraction, FF)
     - 0
     - 0 after the copy; repair route not clean
     - not measured
     - not measured
     - :doc:`r8-eco`
   * - R9
     - release 1.2: repair found on a trial route and applied before one route, clock trunks held FIXED, Vt swaps;
       RTL patch renamed for the four-state simulation (development run, not from an empty folder)
     - first judged ECO database (earlier patch); current scripts stopped in the trial's route (DRT-1231)
     - -14.7 on the judged database; +7.8 after the Vt stage (own extraction)
     - -59.2
     - +4.1
     - 0
     - 0 router violations; rule 1 at 0; sign-off drc passed
     - not recorded
     - not recorded
     - :doc:`r9-eco`
   * - R10
     - release 1.2's release run: ``make signoff`` from an empty folder at commit 88d7409, rebuilding release 1.1 and
       running the ECO (new cells a free site apart, trunks held FIXED, Vt stage)
     - release 1.1 ``SIGNOFF PASS``; release 1.2 ``SIGNOFF OPEN`` (4,005 rerouted nets against the goal of 3,942)
     - +6.9
     - 0.0
     - +4.1
     - 0
     - 0
     - 54,644
     - 62.1%
     - :doc:`r10-release`
   * - R11
     - ECO route with every routed net whose M1 and M2 wires cross no new cell held FIXED (``make eco-hold``);
       development run from R7's database, not from an empty folder
     - ECO database: every check but the record passed, goals among them (3,795 rerouted nets)
     - +7.3
     - 0.0
     - +4.1
     - 0
     - 0
     - 54,644
     - 62.1%
     - :doc:`r11-eco-hold`
   * - R12
     - release 1.2's release run: ``make signoff`` from an empty folder at commit 1aa99cd, rebuilding release 1.1 and
       running the ECO with R11's net hold
     - release 1.1 ``SIGNOFF PASS``; release 1.2 ``SIGNOFF PASS`` (3,795 rerouted nets against the goal of 3,942)
     - +7.3
     - 0.0
     - +4.1
     - 0
     - 0
     - 54,644
     - 62.1%
     - :doc:`r12-release`
   * - R13
     - release 1.2 with the receive look-ahead mend: ``make eco-flow`` and ``make eco-signoff`` at commit f67fba3 on
       R12's release 1.1 database, each route attempt after the first in a session of its own
     - release 1.2 ``SIGNOFF PASS`` (4,077 rerouted nets against the goal of 4,170)
     - +9.1
     - 0.0
     - +4.1
     - 0
     - 0
     - 54,775
     - 62.1%
     - :doc:`r13-lookahead`
   * - R14
     - release 1.2's release run: ``make signoff`` from an empty folder at commit f67fba3, rebuilding release 1.1 and
       running the ECO with the look-ahead mend
     - release 1.1 ``SIGNOFF PASS``; release 1.2 ``SIGNOFF PASS`` (4,077 rerouted nets against the goal of 4,170)
     - +9.1
     - 0.0
     - +4.1
     - 0
     - 0
     - 54,775
     - 62.1%
     - :doc:`r14-release`

Cell counts at the first synthesis of the final RTL (``make synth-count``, same flow as P4):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Cell area (um\ :sup:`2`)
     - SLVT share
   * - 4
     - 42,841
     - 6,134.3
     - 7.7%
   * - 2
     - 32,599
     - 4,884.9
     - 7.0%

``runs/place.png`` is the placed layout of P4, written by ``flow/scripts/place.tcl`` with the supply nets hidden
and reduced to 480 pixels wide with ImageMagick's ``convert -resize 480x -colors 32``. ``runs/final.png`` is the
routed layout of R6, written by ``flow/scripts/final.tcl``, and ``runs/congestion.png`` the global router's heat map
of R6, written by ``flow/scripts/grt.tcl``, both reduced in the same way. ``runs/r7-final.png`` and
``runs/r7-congestion.png`` are the same two pictures of R7.

``make ci`` on a clean checkout at commit 8dfa359, with an empty HOME, took 18.5 minutes on 8 threads and
reproduced P4's figures exactly (WNS +112.0 ps, TNS 0, 46,420 placed cells, 56.5% with taps). At commit 28209ed,
with scan stitching, the scan shift self-test and coverage added, it took 14.8 minutes and passed.

RTL freeze
----------

RTL freeze is declared at commit 2a36e43, the last change to ``rtl/``. R1 to R3 called for no RTL change: every
miss was in the flow, the constraints or the sign-off configuration. Later RTL changes need a reason from a report, a
review or a failing test.
