Discard at the open's edge
==========================

Both designs kept a descriptor or window update of an opened connection that moved onto its port at the open's own
edge, against the discard rule of the Interface of the transmit scoreboard (Where requests meet). The fix was made
as an ECO on each signed-off layout: ``tx_scoreboard_eco1`` on the released block of release 1.0 and
``tx_scoreboard_8path_eco2`` on the derivative after its first ECO, release 1.2 (the plan, section Discard at the
open's edge). Both gave SIGNOFF PASS in whole sign-off runs with ``--record``.

The fault at the ports
----------------------

The send recorder registers the record at the pins, so its cancel reaches the output units one edge after the
open's handshake. The window-update and retransmit units load their valid flops at the open's edge from the queue
head, the update input or the pick, and tested only that registered cancel, so the word loaded at that edge went on
offer with the old session number. After seven more opens while it was on offer, its session number was the
connection's current one. The bench had no case at that edge, and its model kept such a word too.

The bench patch (``eco/open_discard_bench.patch``) adds cases to the ``registers`` run with ``sessions``: for each
port, an open at the edge at which an old word would move onto it, straight from the pipeline and from the queue
behind a word taken at that edge, the same with seven more opens and the new session's words checked after them, and
an open one edge later, whose word must stay on offer unchanged. The load edge is measured on an acknowledgment of
the same shape just before each case: 6 edges for a window update and 7 for a descriptor. The model now discards
every earlier session's word that is not on offer at the open's edge. On the frozen RTL of either design the run
fails at each of the six new cases that open at the load edge, for example:

.. code-block:: text

   BENCH FAIL registers+sessions at 20649000 ps, edge 16520: open at the load edge: update conn 101 base 701201 session 2 empty 0 lost 0 limit 0 not discarded, on offer at the open's edge + 1
   BENCH FAIL registers+sessions at 22044000 ps, edge 17636: open at the load edge: descriptor conn 108 psn 708200 path 0 session 2 not discarded, on offer at the open's edge + 1
   BENCH FAIL registers+sessions at 22819000 ps, edge 18256: open at the load edge of a queued word: descriptor conn 111 psn 711001 path 0 session 1 not discarded, on offer at the open's edge + 1

With the model fixed, the existing case of acknowledgments across an open fails on the frozen RTL too, at spacings 6
to 10. On the RTL patch (``eco/open_discard_rtl.patch``) all twelve bench runs pass in both designs. ``make
eco-bench-bad-eco1`` runs the session cases on the patched sources with the discard taken off both units and passes
only when the bench refuses them, which it does.

The patch
---------

Synthesis maps each ECO's patched sources with 335 ps of setup uncertainty on ``core_clk``, as for the first ECO.
``scripts/eco_patch.py`` compares that netlist with the routed one. The four changed units (``u_send``, ``u_scan``,
``u_wupd`` and ``u_bank``) hold thousands of endpoints whose two syntheses differ in structure and not in signature,
which one solver run took about 27 minutes to prove. The queries now run on seven solvers side by side, and an
endpoint undecided after 20 s is tried again alone for 60 s. Those still undecided are the scanner's backlog adders
and cursor, whose cones read the same inputs in both netlists and give the same signature, and they are kept and
listed. A first version that retried for 180 s paired the retried answers with the wrong queries and took 32 proved
endpoints as changed, which showed as a patch of the whole backlog logic.

.. list-table::
   :header-rows: 1

   * - figure
     - released block's ECO
     - derivative's second ECO
   * - endpoints
     - 13,683
     - 15,878
   * - same structure, same signature outside the changed units
     - 5,316, 3,653
     - 5,952, 4,072
   * - proved equal, undecided and kept, changed
     - 4,697, 15 to 28, 2
     - 5,825, 27, 2
   * - cells copied, cut points by structure and by proof
     - 105, 66 and 71
     - 85, 55 and 44
   * - standing cells left unread and removed
     - 26
     - 16

The changed endpoints are ``u_scan/rtx_valid`` and ``u_wupd/wupd_valid`` in both designs. How many proofs stay
undecided depends on the machine's load (15 and 28 in two runs of the released block's ECO), while the changed set
and the cells copied came out the same in every run here.

Placement and repair
--------------------

The first layout placed each new cell at the mean of every pin on the nets it joins, which drew the compare cells
halfway to the send pins, and the released block's ECO missed setup at SS:

.. code-block:: text

   eco1_patch_repaired timing: setup slow  worst    -97.4 ps  tns     -134.4 ps  failing     2
   u_wupd/wupd_valid  -97.4 ps: read_pointer[1] ... queue head ... eco1_2966 OR3x1 (8.1 fF), eco1_2969 AOI21x1 (10.4 fF)
   u_scan/rtx_valid   -37.0 ps: queue_read_pointer[4] ... eco1_16519 AO32x1 (9.1 fF) ... eco1_20139

The late input is the queue head, and the send pins' bits arrive at 500 ps with time to spare, so a new cell now counts
only the drivers of its inputs and the loads of its outputs, and an input port only where it joins no standing cell.
The second layout of the same patch met setup with margin. The hand-off comparison then found the timing model's setup
at ``send_data[36..39]`` 2.05 to 2.22 ps off the block's (limit 2 ps), because the decode's pins and wires hang on the
port nets. Every input that the patch loads now gets a buffer beside its pin: 16 inputs in the released block's ECO
(``send_data[0..9]``, ``[36..39]``, and ``rtx_ready`` and ``scan_en`` by the older rule of a first cell more than 10
um away) and 13 in the derivative's (``send_data[0..9]`` and ``[37..39]``), after which the comparison passes at every corner.

Timing in the place-and-route tool, SS setup and FF hold in ``func``:

.. list-table::
   :header-rows: 1

   * - stage
     - released block
     - released block's ECO
     - derivative's first ECO
     - derivative's second ECO
   * - start
     - +101.2, +7.4 ps
     -
     - +130.7, +8.4 ps
     -
   * - patch placed and routed
     -
     - +64.2, +7.4 ps
     -
     - +130.9, +8.4 ps
   * - final
     -
     - +99.1, +7.4 ps
     -
     - +130.9, +8.4 ps

The new logic's own worst paths on the final layouts:

.. code-block:: text

   released block's ECO
   u_scan/rtx_valid   SS setup +220.9 ps from u_scan/queue_read_pointer[4]   FF hold +59.6 ps from rtx_ready
   u_wupd/wupd_valid  SS setup  +99.1 ps from u_wupd/read_pointer[2]         FF hold +38.0 ps from wupd_ready
   derivative's second ECO
   u_scan/rtx_valid   SS setup +209.6 ps from u_core_rst_sync/level          FF hold +35.5 ps from rtx_ready
   u_wupd/wupd_valid  SS setup +152.4 ps from send_data[4]                   FF hold +43.1 ps from wupd_ready

In the released block's ECO ``wupd_valid`` is the block's worst setup path: the compare of the queue head's row
follows the head's own multiplexer. No flop was added, so the scan chains are unchanged.

Sign-off
--------

Both configurations ran whole, side by side with ``-j 7`` each and ``--record``, on the layouts, own checks and
hand-off views that make had rebuilt (``signoff run signoff/tx_scoreboard_eco1.toml`` at ``d561f54``, 3,114 s, and
``signoff run signoff/tx_scoreboard_8path_eco2.toml`` at ``2516abe``, 3,945 s):

.. code-block:: text

   SIGNOFF PASS tx_scoreboard_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS tx_scoreboard_8path_eco2: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - released block, release 1.0
     - released block's ECO
     - derivative's first ECO, release 1.2
     - derivative's second ECO
   * - cells added, removed, resized, moved
     - -
     - 139, 26, 0, 0 (targets: at most 400 added, none moved)
     - 707, 326, 0, 0
     - 98, 16, 0, 0
   * - nets routed again
     - -
     - 399 (target at most 2,000)
     - 2,578
     - 239
   * - setup ``func`` SS, TT, FF
     - +108.9, +289.4, +366.1 ps
     - +108.8, +290.6, +366.6 ps
     - +142.0, +309.4, +380.5 ps
     - +142.0, +310.8, +380.4 ps
   * - setup ``shift`` SS, TT, FF
     - +924.5, +1040.7, +1102.1 ps
     - +924.1, +1040.4, +1101.9 ps
     - +953.0, +1057.7, +1113.7 ps
     - +951.0, +1056.3, +1112.8 ps
   * - hold, both modes, SS, TT, FF
     - +29.6, +14.6, +7.7 ps
     - +30.3, +14.6, +7.7 ps
     - +32.1, +19.7, +8.3 ps
     - +32.1, +19.7, +8.2 ps
   * - static IR drop at SS, VDD and VSS
     - 1.36% (8.57 mV), 1.04%
     - 1.36% (8.57 mV), 1.04% (6.55 mV)
     - 1.32% (8.31 mV), 1.03%
     - 1.32% (8.31 mV), 1.03% (6.49 mV)
   * - power on the workload, SS
     - 48.19 mW
     - 48.20 mW
     - 62.79 mW
     - 62.80 mW
   * - ``core_clk`` insertion, skew, port registers' spread; clock slew at TT
     - 297.1, 29.3, 10.8 ps
     - 297.1, 29.3, 10.9 ps; 29.3 ps
     - 346.4, 39.9, 20.3 ps; 55.1 ps
     - 346.5, 40.0, 20.3 ps; 55.1 ps
   * - DRC
     - 0 markers outside the stock rules on 47 of 231 windows
     - 0 violations, 0 markers outside the stock rules on 47 of 231 windows (49,861 stock markers not judged)
     - 0 on 56 of 276 windows
     - 0 violations, 0 markers outside the stock rules on 56 of 276 windows (60,711 stock markers not judged)
   * - bench, coverage, mutants
     - 16 of 16, 100% lines and 99.3% branches, 30 of 30 and 20 of 20
     - 16 of 16, 100% lines and 99.3% branches, 30 of 30 and 20 of 20
     - 16 of 16, 100% and 99.3%, 30 of 30 and 20 of 20
     - 16 of 16, 100% lines and 99.3% branches, 30 of 30 and 20 of 20
   * - planted faults of the ECO
     - -
     - 2 of 2 caught by the session run
     - 2 of 2
     - 2 of 2 caught by the session run

The worst setup at SS in ``func`` of the released block's ECO stays on the counters' carry path
(``u_bank/count[9][0]`` to ``count[9][31]``), and its worst hold at FF on the register port (``reg_wdata[25]`` to
``u_reg/xwdata[25]``), both as in release 1.0. In the derivative's second ECO they stay on the counters' carry path (``u_bank/count[7][0]`` to ``count[7][31]``, +142.0 ps) and on the aligner's scan path (``u_align/a2_acked[126]`` to ``a2_acked[111]``, +8.2 ps at FF), as in release 1.2; the second ECO took 0.1 ps of that hold. LVS, equivalence with the patched synthesis in the frozen
structure (in full) and with the RTL (the 20 backlog-count bits on random cycles, as before), the crossings, the
gate-level bench, the clocks and the constraints pass in both. In the released block's ECO, the planted fault that
keeps a window update going straight to the pins was caught by the model's check of the earlier case of
acknowledgments across an open, and the one that keeps a queued descriptor by the new case:

.. code-block:: text

   eco1_descriptor_queue_head_kept  caught by bench:run/test=registers,also=sessions: BENCH FAIL registers+sessions at 22807000 ps, edge 18246: open at the load edge of a queued word: descriptor conn 111 psn 711001 ...
   eco1_update_bypass_kept          caught by bench:run/test=registers,also=sessions: BENCH FAIL registers+sessions at 19447000 ps, edge 15558: window update: unexpected update conn 26 base 100402 session 1 ...
   8path_eco2_descriptor_pick_kept  caught by bench:run/test=registers,also=sessions: BENCH FAIL registers+sessions at 32421000 ps, edge 25937: descriptor: unexpected descriptor conn 27 psn 100802 path 4 session 1 ...
   8path_eco2_update_queue_head_kept  caught by bench:run/test=registers,also=sessions: BENCH FAIL registers+sessions at 34281000 ps, edge 27425: open at the load edge of a queued word: update conn 104 base 704001 session 1 ...

Not run
-------

Neither ECO had a release run from a fresh clone, the sweeps of 100 seeds, or the trial top on its views. Releases
1.0, 1.1 and 1.2 are not changed: the three layouts that make rebuilt in this build folder, the last with the
generalized ECO stages, equal the DEF and GDS of their release runs (``python3 scripts/gds_digest.py --check
runs/release_digests.txt``: 6 of 6 files equal). The ``make release-digests`` target itself was not run.
