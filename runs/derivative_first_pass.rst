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

In the first run three mutants survived in the loss compare's slot masks and a candidate encoder (27 of 30 caught,
and 26 of 30 in a run of the bench alone; 20 of 20 in control logic). The bench then gained a walk of each path's
maximum through every slot, judged by each descriptor's delay after its own acknowledgment, a sweep of every loss
boundary over all base slots, and cases that fill every scanner entry with each tag bit both ways.

``make signoff-8path SIGNOFF_FLAGS=--record`` at ``04483a2`` (enable ECO, bench of ``b30d4be``) passed every check up
to ``mutants`` (30 of 30 and 20 of 20 caught; static drop 1.33% on VDD, 8.35 mV, and 1.03% on VSS) but
``electrical``::

    fail slew/func/SS: 1 pins over; worst u_state/g_tag2.u_tag2_lo/hold10758/Y 0.3472 ns (at most 0.32)

The hold cell ``HB1xp67`` drove the 64 write-data pins of ``u_tag2_lo`` (15.3 fF). The flow repairs hold after
routing with no slew repair after it, so the derivative's ECO now ends with ``repair_design`` on the placement
estimate, which found that one violation and inserted five buffers (commit ``c738755``). In a clean clone,
``signoff run --only parasitics,electrical,slack,corners,routing`` on the mended layout passed every item, with setup
+127.2 ps and hold +8.4 ps at FF. The recorded run's four planted faults were still being built after more than three
hours on the shared machine when this record was written, so it has no verdict, and the derivative has no row in
``runs/signoff.csv`` yet.

The released block
------------------

The only RTL change for the derivative puts ``PATHS`` behind the define ``SCOREBOARD_PATHS``, with four as the
default. ``make equivalence-release`` proved the four-path netlist of commit ``d1d114b`` equal to the RTL of release
1.0 (``fc7282f``), with the equivalence tool's certificate checked, in 18 seconds. The flow scripts then gained the
derivative's settings file, a macro count and a row keep-out setting, each equal to the old value for the released
block. ``make flow-final`` in a clone of ``fc7282f`` and in the work tree at ``2bdeb78`` gave byte-identical
DEF, netlist and SPEF files, and GDS files that differ only in their time stamps (542 bytes of 93,244,402).

``make signoff`` from a fresh clone of ``b30d4be`` (bench with the new cases, faults naming the ``reorder`` run) rebuilt
the same layout, DEF, netlist and SPEF byte for byte, and ran the whole sign-off in 145 minutes beside the
derivative's run and a CI run. Every check passed but ``routing``, whose rule check was ended by the machine when
memory ran short (``openroad exited with -9``)::

    PASS  faults       5 of 5 items passed, 3257 s
    PASS  record       23 of 23 items passed, 0 s
    ERROR routing      5 of 6 items passed, 4492 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 33 STEP 3042 ;; see ...
    SIGNOFF FAIL tx_scoreboard (not signed off): 30 passed; failed: routing; not applicable: frozen, antenna, levels

``signoff run signoff/tx_scoreboard.toml --only routing`` on the same build, alone, then passed 6 of 6 items. The
figures equal the record: setup +108.9 ps at SS in ``func``, hold +7.7 ps at FF, IR drop 1.36%, 48.2 mW, 4,618 bench
cycles. The planted fault of a path maximum credited from a lost slot was caught by the ``reorder`` run.

Known risks at full size
------------------------

``make VARIANT=8path risk-figures`` on the recorded layout, with the sign-off run's SS parasitics::

    merge loop: 192 registers (a4_acked 128, a4_max 64)
    merge loop worst path at SS, loop register to loop register
      start  u_merge/a4_max[1]$_DFF_P_/QN
      end    u_merge/a4_max[0]$_DFF_P_/D
      depth  15 cells, 4 of them buffers or inverters
      slack  290.7 ps
    loss compare worst path at SS
      start  u_bank/distance[1][2]$_SDFFE_PP0P_/QN
      end    u_track/a5_lost[65]$_DFF_P_/D
      depth  22 cells, 5 of them buffers or inverters
      slack  127.9 ps

.. list-table::
   :header-rows: 1

   * - risk
     - released block
     - derivative
   * - merge loop, loop to loop
     - 160 registers
     - 192 registers, 15 cells deep, +290.7 ps
   * - loss compare, distance register to lost bit
     - +143.1 ps
     - 22 cells deep, 5 buffers, +127.9 ps; each path's threshold cone has 523 to 549 cells of its own, fan-out
       up to 63, 9 to 17 buffers
   * - buses against the grid, global route
     - no overflow over the real capacity
     - M5 19.0%, M6 20.3%, M7 3.8% of what the grid and the reserve leave; no overflow; the grid takes 20.0% of M5,
       16.0% of M6 and 54.2% of M7

The pictures of the derivative's layout, by unit, congestion, grid and routing, are ``runs/layout_8path_placement.png``,
``runs/layout_8path_congestion.png``, ``runs/layout_8path_grid.png`` and ``runs/layout_8path_routed.png``, of the layout
of ``2bdeb78`` (the recorded layout before the slew repair of ``c738755``, which adds five buffers).
