First ECO of the eight-path derivative
======================================

The counter ``ACK_DUPLICATE`` at 0x0138 was added to the derivative as an ECO on its routed layout of release 1.1
(the plan, section First ECO of the eight-path derivative). The frozen RTL, bench and scripts are unchanged. The RTL
and bench changes are patches in ``eco/`` that ``make VARIANT=8path_eco1`` applies to a copy, and the ECO is a pair of
layout stages on the derivative's final database. The whole sign-off of commit ``5f9d3b7``
(``make signoff-8path-eco1 SIGNOFF_FLAGS=--record``, 4,984 s, peak 22.6 GB for its process tree) passed 30 checks and
failed only ``faults``, on an entry of its own configuration (below), and recorded the ECO's figures in
``runs/signoff.csv``. With that entry mended, ``signoff run --only faults`` of ``97348d9`` passed both planted faults in
718 s, and the release run of ``3408a8d`` (run record Release 1.2) gave SIGNOFF PASS with the release bars. The earlier figures come from the commits and runs named with them.

Start database
--------------

``make VARIANT=8path_eco1 flow-final`` first rebuilds the derivative with ``make VARIANT=8path flow-final`` from the
committed files. Its DEF and GDS equal those of the release 1.1 run of ``ffb7a5b``, and so do the released block's
(``make release-digests``, which compares the SHA-256 of each DEF and of each GDS with its time stamps cleared;
``make release-digests-bad`` refuses a changed digest):

.. code-block:: text

   digest: build/flow/final.def equals the release's
   digest: build/flow/final.gds equals the release's
   digest: build/8path/flow/final.def equals the release's
   digest: build/8path/flow/final.gds equals the release's
   digest: PASS, 4 files equal the releases'

The patch
---------

Synthesis maps the patched sources with 335 ps of setup uncertainty on ``core_clk`` (60,302 cells), so that the new
logic meets the routed clock tree without being rebuilt. ``scripts/eco_patch.py`` compares that netlist with the
netlist of the routed layout, register by register. Of 15,878 endpoints, 5,878 have the same structure, 9,123 outside
``u_bank`` and ``u_merge`` the same signature on 1,024 random patterns, and 810 of 843 inside those two units were
proved equal by the solver. The other 33 (``xrdata[31:0]`` and ``xerr``) changed, and 34 registers are new. Their
cones were copied with 950 cut points found by structure and 143 by proof:

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - cells copied from the patched synthesis
     - 616: 461 in ``u_bank``, 121 in ``u_merge``, 34 scan flops
   * - cells of the routed layout left unread and removed
     - 326, all in ``u_bank`` but one buffer (the old read multiplexer and decode)
   * - nets routed again by the patch round
     - 2,072
   * - largest legalization move of a new cell
     - 19.6 um, with every standing cell locked

The new registers hang on ``core_clk`` trunk leaves 59, 61, 63 and 64, beside the standing flop of the same clock root
nearest to each, and join the chain that passes nearest. Chains 2, 3 and 5 grew to 938, 922 and 915 flops, so the
longest shift is 938 edges (914 before) and chains 3 and 5 changed their inversion. The scan description in
``handoff/8path_eco1`` has the new lengths and senses, and the shift simulation passes on every chain.

.. image:: layout_8path_eco1_cells.png
   :width: 800
   :alt: the ECO's cells on the derivative's placement

The repair round then put a buffer beside three inputs whose first cell stood far from the pin (``send_data[10]`` at
98.6 um, ``send_data[13]`` at 96.6 um and ``scan_en`` at 29.1 um), rebuilt only the patch's cells with every standing
cell held (77 buffers), mended 10 slew misses with 10 buffers and added one hold buffer, and routed 176 nets again.

Timing in the place-and-route tool
----------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS ``func``
     - hold FF ``func``
   * - derivative, release 1.1
     - +142.7 ps
     - +8.4 ps
   * - patch placed and routed
     - +9.0 ps
     - +3.2 ps
   * - after the first repair
     - +130.8 ps
     - +3.2 ps
   * - final
     - +130.7 ps
     - +8.4 ps

The last repair left the 130 ps margin unmet by 0.3 ps, as it found the remaining paths not worth their area. The
setup that the ECO took is on the counters' carry paths (``u_bank/count[2][0]`` to ``count[2][31]``): the copied read
multiplexer stands at the mean of all counters' pins, so every counter bit drives a longer wire than before (6.9 fF and
134.8 ps from clock to output at ``count[2][0]``), which is 12 ps on that path.

Before and after
----------------

Sign-off figures of the derivative's release 1.1 run of ``ffb7a5b`` and of the ECO's whole run of ``5f9d3b7``:

.. list-table::
   :header-rows: 1

   * - figure
     - derivative, release 1.1
     - first ECO
   * - cells added, resized, moved, removed
     - -
     - 707, 0, 0, 326 (targets: at most 1,200 added, none moved)
   * - nets routed again
     - -
     - 2,578 (target at most 5,000)
   * - setup ``func`` SS, TT, FF
     - +153.5, +309.8, +381.3 ps
     - +142.0, +309.4, +380.5 ps
   * - setup ``shift`` SS, TT, FF
     - +962.8, +1063.9, +1117.9 ps
     - +953.0, +1057.7, +1113.7 ps
   * - hold, both modes, SS, TT, FF
     - +32.4, +19.7, +8.6 ps
     - +32.1, +19.7, +8.3 ps
   * - static IR drop at SS, VDD and VSS
     - 1.32% (8.31 mV), 1.03% (6.48 mV)
     - 1.32% (8.31 mV), 1.03% (6.49 mV)
   * - power on the workload, SS
     - 62.85 mW
     - 62.79 mW
   * - ``core_clk`` insertion, skew, port registers' spread
     - 346.1, 39.8, 20.6 ps
     - 346.4, 39.9, 20.3 ps
   * - clock slew at TT
     - within 60 ps
     - 55.1 ps at ``u_bank/count[14][28]``, limit 60 ps
   * - DRC
     - 0 router violations, 0 markers outside the stock rules on 56 windows
     - 0 violations, 0 markers outside the stock rules on 56 of 276 windows (60,672 stock markers not judged)
   * - LVS, equivalence with the synthesis and with the RTL
     - pass
     - pass, ``equiv`` in full, ``rtl`` with 20 backlog bits on random cycles as before
   * - bench, coverage, mutants
     - 16 of 16, 100% lines and 99.3% branches, 30 of 30 and 20 of 20
     - 16 of 16, 100% lines and 99.3% branches, 30 of 30 and 20 of 20
   * - utilization at the end
     - 57.18%
     - 57.38%

The ECO took 11.5 ps of setup at SS in ``func``, on the counters' carry paths that its read multiplexer loads, and 0.3
ps of hold at FF on the same scan path inside the aligner as before (``u_align/a2_acked[126]`` to ``a2_acked[111]``),
after the tree gained 34 sinks at four leaves. The leaf that takes 23 of the new flops reaches 55.1 ps of clock slew at
TT, 4.9 ps inside the limit.

Worst paths of the new logic
----------------------------

The 67 new and changed registers, timed in the place-and-route tool on the final layout's own extraction, meet setup
at SS by at least 248.6 ps and hold at FF by at least 41.1 ps:

.. code-block:: text

   setup, SS                                                 required  arrival   slack
   u_merge/a4_none_newly_acked$_DFF_P_/D                       1498.5   1249.9   248.6
   u_bank/count[14][31]$_SDFF_PP0_/D                           1561.9   1312.7   249.2
   u_bank/count[14][30]$_SDFF_PP0_/D                           1560.8   1305.6   255.3
   u_bank/xrdata[14]$_DFFE_PP_/D                               1497.6   1240.3   257.2

   hold, FF
   u_bank/count[14][31]$_SDFF_PP0_/D                            227.7    268.8    41.1
   u_bank/pulse_seen[13]$_SDFF_PP0_/D                           219.9    264.8    45.0
   u_bank/count[14][8]$_SDFF_PP0_/D                             224.3    269.6    45.3

The worst setup path runs from ``u_align/a3_sack[96]`` through two of the repair's delay buffers on that net and eight
cells of the copied reduction to the decision flop. The worst hold path runs from the register port's write data
through one inverter and the counter's write multiplexer.

Sign-off of the ECO's layout
----------------------------

Four runs with ``--only`` judged the layout before the whole sign-off. Run A (``build/signoff_eco1_a``) read the first
complete layout, in which the new flops' names lacked the escaped brackets of the design's other registers, and
compared it with the full synthesis of the patched sources. Run B read the layout of ``29cc340``. Runs C and D
compared the final netlist with the patched synthesis as ``scripts/eco_patch.py`` now writes it: the same patch
applied to the frozen synthesis, which keeps the frozen units' netlists.

.. code-block:: text

   run A  PASS  placement, structure, grid, macros, crossings, slack (36 of 36), corners, routing, rtl, constrained, clocks, sdc
   run A  FAIL  frozen  placement: 326 changes: rebuffer778 (removed), u_bank._2589_ (removed) ... and 321 more
   run A  FAIL  electrical  slew/func/SS: 295 pins over; worst u_bank/eco1_4280/A1 0.4324 ns (at most 0.32)
   run A  FAIL  parasitics  SS: 81 of 74421 loaded nets have no or partial parasitics
   run A  ERROR equiv  registers: 12 of 13824 registers' next states are undecided: u_scan.backlog[10] ...
   run B  PASS  rebuilt, placement, frozen (5 of 5), electrical (13 of 13), parasitics (3 of 3), slack (36 of 36), routing
   run C  FAIL  equiv  clocks: 34 of 13824 registers' clocks and edges differ from the synthesised netlist: u_bank.count[14][0] ...
   run D  PASS  equiv  6 of 6 items passed, 87 s

The removed cells are listed in the frozen table from the patch's own list, which ``[[rebuilt]]`` holds to the patch.
The slew misses came from the patch's decode nets, each driving a column of the new read multiplexer, and the repair
round now runs slew repair. The 81 nets without full parasitics were exactly those that reach a new flop: the flops
had been made under names without the escaped brackets that the design's registers carry, so the parasitics of their
pins did not reach the timer. In run A the full synthesis of the patched sources, whose unchanged units synthesis had
mapped afresh, left the scanner's 20-bit backlog count undecided in ``equiv``, as ``rtl`` leaves it against the RTL.
The patched synthesis in the frozen structure took that proof to 87 s and no open point, once its new flops took
``core_clk`` as their clock (run C had left them on a net of their own). Against the full synthesis of the patched
sources, the project's own comparison finds this netlist equal at all 15,878 endpoints: 10,202 by structure, 723
inside ``u_bank`` and ``u_merge`` by proof, and 4,953 outside them by signature.

Planted faults
--------------

Two faults special to the ECO stand in its configuration. A duplicate decision that takes dropped acknowledgments too
(``tests/faults/8path_eco1_dropped_ack_counted.patch``, on the patched copy) fails the bench's ``registers`` run, where the
case of an acknowledgment for another slice, on a closed connection and out of range reads the counter at the
register port. A new flop left off every chain (``tests/faults/8path_eco1_flop_off_chain.patch``, on the ECO's stage script)
runs the ECO's stages again on the start as built, and the scan shift simulation then reports ``FAIL: 1 scan flops on
no chain``. In the whole run the second entry could not run on the clean copy, which lacked the final netlist that its
command reads (``missing input build/8path_eco1/flow/4_place.v``, as the scan target falls back to the placed netlist),
so the entry now names that netlist among the files the copy needs.

Hand-off views and the trial top
--------------------------------

``make handoff-8path-eco1`` wrote the views under ``handoff/8path_eco1`` and passed its checks. The abstract equals
release 1.1's in its outline (224.64 x 112.32 um), all 437 pins with their shapes (VDD with 173 strap ends, VSS with
175) and its obstructions, and differs only in its title line. Each timing model lies within 0.34 ps of the block at
every port group at FF. The scan description has the three longer chains and passed against the shift simulation.

On these views ``make top-timing-8path-eco1`` and ``make top-timing-routed-8path-eco1`` pass, where the derivative's
views failed on the model's 2 ps bound at ``send_data[10]`` and ``send_data[13]``. The model now lies within -0.19 to
+0.46 ps of flat timing at every port group of the routed top at FF. Hold at FF in the routed top:

.. list-table::
   :header-rows: 1

   * - port group
     - release 1.1
     - first ECO
   * - ``rtx_data``, ``rtx_valid``
     - +3.7 ps
     - +3.58 ps
   * - ``wupd_data``, ``wupd_valid``
     - +5.9 ps
     - +5.58 ps
   * - ``send_ready``
     - +8.1 ps
     - +8.11 ps
   * - send inputs
     - +75 ps
     - +75.34 ps
   * - inside the block, ``core_clk``
     - +9.68 ps
     - +9.44 ps

What failed on the way
----------------------

- Matching by structure alone found 5,414 changed endpoints against the frozen synthesis, since synthesis maps every
  unit afresh. Signatures and proofs took that to the 67 above.
- Cut points taken through the frozen synthesis's names met cells that the layout's repair had rebuilt under the same
  name: three endpoints (``xrdata[1]``, ``xrdata[2]`` and the new decision flop) came out wrong. The project's own
  comparison caught them, and the patch now proves cut points against the routed netlist itself.
- The first sweep of unread cells counted each removed load twice and removed a live buffer, and a later one removed
  a cell whose output was a cut point. The project's equivalence check refused both netlists (an undriven net).
- Synthesis at the mode's own uncertainty gave the new counter a 31-gate carry chain, which missed setup by 254 ps on
  the layout and which repair could not rebuild. Synthesis with 300 ps more uncertainty met it.
- Hold repair padded 1,447 ends that met the margin narrowly; it now pads only the ends that miss it.
- The derivative's start build took the ECO's hook file from the environment and ran again from the floorplan. The
  start build now clears it, and its layout came out unchanged.
- The project's own equivalence run on the final netlist ended undecided, since its hints come from the full
  synthesis of the patched sources and describe registers that the routed netlist does not have.

Budget reference of the output budgets
--------------------------------------

The place-and-route tool and sign-off time the ``core_clk`` outputs' budget hold about 20 ps apart at FF. The cause is
not the register each picks: sign-off and ``sta`` count the hold from the reference register's early clock arrival
with no reconvergence credit, and the place-and-route tool from its late arrival less the credit that the reference
shares with the launching register. At ``rtx_data[8]`` at FF the place-and-route tool took ``u_merge/a4_tags[341]``
(226.5 ps late, 10.6 ps credit, +42.75 ps), ``sta`` took ``u_scan/g_stored[1].tag1[39]`` (195.3 ps early, +63.43 ps)
and sign-off ``u_track/a5_tags[196]`` (+62.20 ps). Forcing each tool onto each of these registers moves its slack by
under 1 ps. The ECO's hold repair therefore reads these outputs 20 ps more strictly than sign-off, and it was left so.
