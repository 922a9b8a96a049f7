First full pass of the eight-path derivative
============================================

The derivative builds the released RTL with ``SCOREBOARD_PATHS`` = 8 (``make VARIANT=8path``), with twelve macros and
its own outline. This record covers its synthesis, floorplan, the routing faults at the macro pins, the scan enable
ECO and the whole sign-off. The released block was checked beside it.

Synthesis and placement
-----------------------

``make VARIANT=8path synth`` at commit ``de946b0``:

.. list-table::
   :header-rows: 1

   * - figure
     - trial at ``PATHS`` = 8
     - current RTL
   * - synthesized cells (standard cells and macros)
     - 57,856
     - 57,812
   * - flops
     - 13,777
     - 13,790
   * - placed instances, with taps, repair buffers and macros
     - 64,848
     - 65,876
   * - SLVT share of standard cells
     - not recorded
     - 8.2% after synthesis, 8.0% placed

The units are in the plan (Eight-path derivative). The aligner (19,012 cells) and the scanner (14,160) grew most,
from the eight candidate encoders and the third tag plane in each scanner entry.

At 52% the floorplan gave 224.640 x 112.320 um (die_area_um2 25,231.6), and placement at SS with scan flops, clock
gates, OCV and uncertainty, ideal clocks and estimated wires, had a worst slack of +150.2 ps (``u_merge/a4_valid`` to
``u_align/a2_cum_near``), so no RTL change was needed behind the parameter.

Routing at the macro pins
-------------------------

Each macro has a pin on nearly every M4 track of its pin edge. The channels are 20.25 um, against about 25 um in the
released block, and the first route left violations that no round of the router cleared::

    [WARNING DRT-9910] 17 violations are left after 5 rounds; this layout does not close.
      4 at ( 103.94 82.66 ) - ( 104.00 82.77 ): pins or wires hemmed in by obstructions or supply wires
      3 at ( 103.94 79.93 ) - ( 104.00 80.03 ): pins or wires hemmed in by obstructions or supply wires

All were shorts and spacing faults on M4 at the pins of ``u_base_lo`` and ``u_tag0_hi``. The M5 straps were not the
cause: the nearest stood 1.7 to 3.5 um from the pin edges, and the released block routes clean with straps 1.3 um
away. The first placement put 567, 883, 1,720, 1,793, 1,516 and 182 cells into the six channels, so channels weighted
by that load were tried next (12.3 to 26.8 um). That left 31 violations, now also at the narrow outer channels, and
was taken back. Holding the rows 2.16 um off the pin edges, twice the released block's keep-out, routed with no
violation.

.. list-table::
   :header-rows: 1

   * - floorplan
     - violations after detailed routing
   * - equal channels, rows 1.08 um off the pins
     - 17
   * - channels weighted by cell load
     - 31
   * - equal channels, rows 2.16 um off the pins (kept)
     - 0

The margin is thin. Keeping the scan enable buffers from repair (below) moved the placement a little, and the same
floorplan then left 37 violations, at ``u_tag0_hi``'s pins and in the scanner's pick logic near (196, 23).

Scan enable tree
----------------

The first whole sign-off (below) failed ``electrical`` on 169 enable pins::

    fail slew/func/SS: 169 pins over; worst u_send/g_row[86].offset_q[0]$_DFF_P_/SE 0.4027 ns (at most 0.32)

The tree was built with 1,092 buffers, and timing repair after it removed 141 of them, since ``scan_en`` is constant in
both modes, leaving 88 loads on one buffer. Marking the tree's buffers untouchable moved placement and broke the
routing as above, so the tree is mended instead by an ECO on the routed design (``flow/eco_derivative.tcl``, run by the
flow's ECO stage in every build of the derivative). It added 98 buffers to 35 overloaded nets, and the ECO round's
detailed route ended with no violation. Setup and hold in the flow's own final timing did not move.

Sign-off
--------

The first whole run, ``signoff run signoff/tx_scoreboard_8path.toml -j 6`` on the layout of commit ``21562e9``, took
52 minutes::

    FAIL  electrical   11 of 13 items passed, 836 s
    PASS  slack        36 of 36 items passed, 838 s
    PASS  ir           2 of 2 items passed, 2852 s
    PASS  drc          3 of 3 items passed, 3009 s
    PASS  mutants      2 of 2 items passed, 3092 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tx_scoreboard_8path: run once with --record, and commit it
    SIGNOFF FAIL tx_scoreboard_8path (not signed off): 27 passed; failed: electrical, record; not applicable: frozen,
    antenna, rebuilt, levels, faults

Its mutants survived in the loss compare's slot masks and a candidate encoder (26 and 27 of 30 caught in two runs,
20 of 20 in control logic). The bench then gained a walk of each path's maximum through every slot, judged by each
descriptor's delay after its own acknowledgment, a sweep of every loss boundary over all base slots, and cases that
fill every scanner entry with each tag bit both ways.
