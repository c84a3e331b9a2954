P1 to P4: closing placed setup in the FP64 adder
================================================

The first placement of the whole design (P1) missed setup by 291 ps. Every one of the worst paths ran inside the FP64
adder's alignment and add stage, from ``s1_distance`` through the alignment shifter into a carry chain of about a
dozen ``OA21``, ``AO21`` and ``MAJ`` cells ending at ``s2_total``::

    Startpoint: u_array.g_full.g_lane[0].g_lead.u_lane.u_fp64_add.s1_distance[0]_reg
    Endpoint: u_array.g_full.g_lane[0].g_lead.u_lane.u_fp64_add.s2_total[55]_reg
      1147.1   data arrival time
       855.9   data required time
      -291.2   slack (VIOLATED)

Two causes were found. The stage held both the alignment shift and a 57-bit add, about 650 ps of logic at SS even
when well mapped, which is over the stage budget of about 560 ps. And the adders came out as ripple chains.

P2 gave Yosys the Han-Carlson carry map, which gained only 100 ps, because the chains remained. A synthesis of one
lane outside the flow showed why: ABC's default script runs ``dc2``, which rewrites prefix trees into chains unless
it is told to keep logic levels (``dc2 -l``).

P3 cut the adder from four stages to six (alignment split from the add, leading-zero count split from the normalize
shift). A synthesis-only timing run of one lane then gave 372 to 415 ps a stage. The placed design still missed by
105 ps in the add stage, since the flow's ABC call still made chains.

P4 gave the flow's ABC call its own script with ``dc2 -l``. ABC's own delay estimate for the whole design fell from
1,058 ps to 538 ps, and placed setup passed with 112 ps to spare. The worst path is now the operand register into
the first adder stage, through two placement buffers on a net that fans out to about 75 pins.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - P1
     - -291.2
     - -31,909.5
     - align and add, ripple carry
   * - P2
     - -189.5
     - -23,215.4
     - align and add, ripple carry
   * - P3
     - -105.0
     - -970.2
     - add stage, ripple carry
   * - P4
     - +112.0
     - 0.0
     - operand register into compare and swap

Not checked by these runs: the clock tree, routing, extracted parasitics, the fast corner and mode shift. Hold at
-7.5 ps is with ideal clocks and is left to the clock tree stage's repair. A ``repair_timing -setup`` step at
placement was tried on P4's netlist and was stopped after 50 minutes with 41,599 endpoints still queued. It is not
part of the flow, and P4 meets setup without it.
